# ==============================================================================
# regions.tcl
# Equalizer placement regions along the sample data flow
# ==============================================================================

# The equalizer is placed as one cluster at the notch, where the samples
# enter: each channel's coefficient bank, delay line and select copies in a
# box against the notch edge that holds the channel's sample pins, and the
# two MAC lanes with the equalizer's control free between them, on the way
# to the detectors and the symbol store. The regions only steer global
# placement. scan_stitch.tcl removes them after it, so that repair, the
# clock tree and legalization place freely.

# Flat synthesis names only registers after their RTL path, so the groups
# start from register names, and every other cell joins the group that all
# of its inputs come from, or else the group that all of its outputs reach.

proc brx_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc brx_register_group {name} {
  if {![string match "u_core.u_equalizer.*" $name]} {
    return ""
  }
  if {[regexp {^u_core\.u_equalizer\.g_(?:channel|select)\[(\d)\]} $name -> channel]} {
    return "channel$channel"
  }
  # Flattened bit index of request_select[channel][group][tap]
  if {[regexp {^u_core\.u_equalizer\.request_select\[(\d+)\]} $name -> bit]} {
    return "channel[expr {$bit / 16}]"
  }
  return "lanes"
}

# Groups that a cell's inputs come from, through combinational cells
proc brx_fanin_groups {inst} {
  global brx_group brx_fanin
  if {[info exists brx_fanin($inst)]} {
    return $brx_fanin($inst)
  }
  set brx_fanin($inst) {}
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend groups other
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lappend groups {*}[brx_source_groups [$driver getInst]]
    }
  }
  set brx_fanin($inst) [lsort -unique $groups]
  return $brx_fanin($inst)
}

proc brx_source_groups {inst} {
  global brx_group
  set master [$inst getMaster]
  if {[info exists brx_group($inst)]} {
    return [list $brx_group($inst)]
  }
  if {[$master isBlock] || [$master isSequential]} {
    return other
  }
  if {[string match "*tie*" [$master getName]]} {
    return {}
  }
  return [brx_fanin_groups $inst]
}

# Groups that a cell's outputs reach, through combinational cells
proc brx_fanout_groups {inst} {
  global brx_group brx_fanout
  if {[info exists brx_fanout($inst)]} {
    return $brx_fanout($inst)
  }
  set brx_fanout($inst) {}
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend groups other
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      set master [$target getMaster]
      if {[info exists brx_group($target)]} {
        lappend groups $brx_group($target)
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend groups other
      } else {
        lappend groups {*}[brx_fanout_groups $target]
      }
    }
  }
  set brx_fanout($inst) [lsort -unique $groups]
  return $brx_fanout($inst)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group members
# ------------------------------------------------------------------------------

array unset brx_group
array unset brx_fanin
array unset brx_fanout

foreach inst [$block getInsts] {
  set group [brx_register_group [brx_plain_name $inst]]
  if {$group ne "" && [[$inst getMaster] getType] eq "CORE"} {
    set brx_group($inst) $group
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists brx_group($inst)] || [$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set from [brx_fanin_groups $inst]
  if {[llength $from] == 1 && $from ne "other"} {
    set joined($inst) $from
    continue
  }
  set to [brx_fanout_groups $inst]
  if {[llength $to] == 1 && $to ne "other"} {
    set joined($inst) $to
  }
}
foreach inst [array names joined] {
  set brx_group($inst) $joined($inst)
}

foreach name {channel0 channel1 lanes} {
  set members($name) {}
  set area($name) 0.0
}
foreach inst [array names brx_group] {
  set name $brx_group($inst)
  set master [$inst getMaster]
  lappend members($name) $inst
  set area($name) [expr {$area($name) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Region boxes
# ------------------------------------------------------------------------------

# Each channel's box lies against the notch edge that holds its sample
# pins, channel 0 west of the notch and channel 1 north of it, and holds its
# group at 0.1 below the placement density, so the cluster keeps room for
# the buffers that repair adds later. The lanes and control stay free
# between the two boxes.
#
# The global placer counts the notch, which has no rows, as fixed area
# inside every region. Each region therefore also takes the notch as a
# second box, so its bins cover the notch as well and the free area that
# is left is the channel box itself.
set geometry [brx_geometry]
lassign [dict get $geometry notch] notch_x notch_y
lassign [dict get $geometry core] core_left core_bottom core_right core_top
set fill [expr {$::env(PLACE_DENSITY) - 0.1}]
set row 3.78
set site 0.48

set notch_box [list $notch_x $core_bottom $core_right $notch_y]

set height [expr {$notch_y - $core_bottom}]
set width  [expr {ceil($area(channel0) / ($fill * $height) / $site) * $site}]
set boxes(channel0) [list [expr {$notch_x - $width}] $core_bottom $notch_x $notch_y]

set width  [expr {$core_right - $notch_x}]
set height [expr {ceil($area(channel1) / ($fill * $width) / $row) * $row}]
set boxes(channel1) [list $notch_x $notch_y $core_right [expr {$notch_y + $height}]]

lassign [dict get $geometry symbol_strip] strip_left strip_bottom strip_right strip_top
if {[lindex $boxes(channel0) 0] < $strip_right + [dict get $geometry halo]} {
  error "regions.tcl: the channel 0 region reaches the symbol strip"
}

foreach name {channel0 channel1} {
  set region [odb::dbRegion_create $block brx_$name]
  $region setRegionType INCLUSIVE
  foreach box [list $boxes($name) $notch_box] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region brx_$name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  lassign $boxes($name) x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "region brx_%-8s %5d cells %9.0f um2 in (%.2f %.2f) (%.2f %.2f), %.1f%% full" \
          $name [llength $members($name)] $area($name) $x0 $y0 $x1 $y1 [expr {100.0 * $area($name) / $box_area}]]
}
