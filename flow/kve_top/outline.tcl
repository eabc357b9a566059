# The banks stand in a row along the south edge with a channel west of bank 0, between banks and
# east of bank 3, and one under them for the ingress registers and port buffers. A channel of the
# same width separates the banks from the band above them, in which merge is centered, the front
# end lies to the west and the AXI4-Lite registers to the east. The die is twice as wide as it is
# high. Channels are 10.8 um, within the specification's 12 um, and a multiple of the 2.16 um
# grid, as are the margins.
set channel 10.8
set margin 2.16

set bank_width 0.0
set bank_height 0.0
set merge_width 0.0
set merge_height 0.0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    switch [$master getName] {
      kve_bank {
        set bank_width $width
        set bank_height $height
      }
      kve_merge {
        set merge_width $width
        set merge_height $height
      }
    }
  }
}

set row_width [expr {4 * $bank_width + 5 * $channel}]
set stack_height [expr {$channel + $bank_height + $channel + $merge_height}]
set core_width [expr {ceil(max($row_width, 2 * ($stack_height + 2 * $margin) - 2 * $margin) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {ceil($die_width / 2 / 2.16) * 2.16}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
