# ==============================================================================
# outline.tcl
# L-shaped die and core from the cell area
# ==============================================================================

# Usage: tclsh outline.tcl CELL_AREA UTILIZATION MARGIN die|core|summary

lassign $argv cell_area utilization margin what

set memory_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set memories   4
set row_height 3.78
set site_width 0.48

set handle [open $memory_lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $handle] -> memory_width memory_height
close $handle
set macro_area [expr {$memories * $memory_width * $memory_height}]

# Margins
# Core edges must fall on the site and row grid counted from the die's
# origin, so the margin rounds up to whole sites across and whole rows up.
set margin_x [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-9) * $row_height}]

# Core area of the L
# The die is W x H with W = 1.5 H, less a notch of W/4 by H/3 in the
# south-east corner. The core is the die less the margins on every edge, so
# its area is (W - 2mx)(H - 2my) - WH/12, solved here for H.
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set a 1.375
set b [expr {-3.0 * $margin_y - 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap to rows and sites
# Every die edge, the notch's inner edges too, falls on a row and site
# boundary, so the notch cuts no row short.
set height [expr {round($height / $row_height) * $row_height}]
set width  [expr {round(1.5 * $height / $site_width) * $site_width}]
set notch_top  [expr {round($height / 3.0 / $row_height) * $row_height}]
set notch_left [expr {round(0.75 * $width / $site_width) * $site_width}]

proc um {value} { return [format %.3f $value] }

set x0 [um 0]
set xn [um $notch_left]
set xw [um $width]
set yn [um $notch_top]
set yh [um $height]
set die [list $x0 $x0  $xn $x0  $xn $yn  $xw $yn  $xw $yh  $x0 $yh]

set cxl [um $margin_x]
set cyl [um $margin_y]
set cxn [um [expr {$notch_left - $margin_x}]]
set cxw [um [expr {$width - $margin_x}]]
set cyn [um [expr {$notch_top + $margin_y}]]
set cyh [um [expr {$height - $margin_y}]]
set core [list $cxl $cyl  $cxn $cyl  $cxn $cyn  $cxw $cyn  $cxw $cyh  $cxl $cyh]

switch $what {
  die  { puts $die }
  core { puts $core }
  default {
    set l_core [expr {($cxw - $cxl) * ($cyh - $cyl) - ($cxw - $cxn) * ($cyn - $cyl)}]
    puts "width         [um $width]"
    puts "height        [um $height]"
    puts "notch         [um [expr {$width - $notch_left}]] x [um $notch_top]"
    puts "core_area     [um $l_core]"
    puts "macro_area    [um $macro_area]"
    puts "utilization   [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $l_core}]]"
  }
}
