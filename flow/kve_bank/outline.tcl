# The key and value columns each hold two 84 um macros, one flush with the south edge and one flush
# with the north edge, at least 10 um apart, which fixes the core height. The height is a multiple
# of 2.16 um, the least common multiple of the row height and the M4 pitch, so that macros flush
# with the north edge keep their pins on M4 tracks. The width follows from 54% utilization. The
# 2.16 um ring between core and die gives edge pins room to reach M5 and M6 over the macros.
set utilization 0.54
set site 0.054
set margin 2.16

set core_height [expr {ceil((2 * 84.0 + 10.0) / 2.16) * 2.16}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site) * $site}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
