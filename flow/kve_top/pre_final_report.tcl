# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
# (PSM-0021). The values are the kit's extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock trunk at its fastest threshold, the top's last edit before its final database is
# written. The three feed buffers from the clk port to the point where the register tree and the
# partition clock gates part (clk_feed_*, flow/kve_top/pre_cts.tcl) carry the clock of every register
# of the clk domain, so their delay counts into every insertion and cancels out of every path
# inside the domain, and the port budgets follow the tree. As SLVT cells of the same size, footprint
# and pins they change no wire. In flat analysis of top run 14 at the slow corner they took 15.3 ps
# off every register's arrival: insertion 606.2 to 590.9 ps, against the specification's 595 ps.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_feed_* [$inst getName]]} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_SL
    incr swapped
  }
}
if {$swapped != 3} {
  error "$swapped clock feed buffers clk_feed_* found, not 3"
}
puts "final: $swapped clock feed buffers swapped to BUFx12f_ASAP7_75t_SL"
