# Merge is a strip centered above the banks, five times as wide as it is high, so that the front
# end and the AXI4-Lite registers fit beside it in the top's band. The height is a multiple of
# 2.16 um, as for the bank, and at least the 42 um score SRAMs plus 10 um of rows below them.
set utilization 0.52
set site 0.054
set margin 2.16

set area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(ceil(sqrt($area / 5.0) / 2.16), ceil(52.0 / 2.16)) * 2.16}]
set core_width [expr {ceil($area / $core_height / $site) * $site}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
