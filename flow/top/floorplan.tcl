set read_views 1
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(RESULTS)/synth.v
link_design wrw_top
read_sdc $::env(SDC_FILE)

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# PARTITION SIZES
set block [ord::get_db_block]
set lane_master [[$block findInst [lindex $lane_instances 0]] getMaster]
set reorder_master [[$block findInst $reorder_instance] getMaster]
set dbu [$block getDbUnitsPerMicron]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set reorder_width [expr {double([$reorder_master getWidth]) / $dbu}]
set reorder_height [expr {double([$reorder_master getHeight]) / $dbu}]
puts "lane $lane_width x $lane_height um, reorder $reorder_width x $reorder_height um"

# OUTLINE
# Lanes 2 and 3 sit on the south edge, the spine above them and lanes 0 and 1 on the north edge.
set lane_x0 [snap_up $west_strip_width $placement_step_x]
set lane_x1 [snap_down [expr {$lane_x0 + $lane_width + $channel_width}] $placement_step_x]
set reorder_x [snap_down [expr {$lane_x1 + $lane_width + $channel_width}] $placement_step_x]
set spine_y0 [snap_up $lane_height $placement_step_y]
set upper_lane_y [snap_up [expr {$spine_y0 + $spine_height}] $placement_step_y]
set die_height [expr {$upper_lane_y + $lane_height}]
if {$reorder_height > $die_height} {
  set die_height $reorder_height
}
set die_height [snap_up $die_height [expr {2 * 0.27}]]
set die_width [snap_up [expr {$reorder_x + $reorder_width + $east_strip_width}] $placement_step_x]
set reorder_y [snap_down [expr {($die_height - $reorder_height) / 2}] $placement_step_y]
puts [format "outline %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Every lane has its interface on its south edge, so the lower lanes are mirrored to face the spine.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -- $name \
    u_lane0 { set place [list $lane_x0 $upper_lane_y R0] } \
    u_lane1 { set place [list $lane_x1 $upper_lane_y R0] } \
    u_lane2 { set place [list $lane_x0 0 MX] } \
    u_lane3 { set place [list $lane_x1 0 MX] } \
    u_reorder { set place [list $reorder_x $reorder_y R0] } \
    default { error "no place for partition $name" }
  place_macro -macro_name $name -location [lrange $place 0 1] -orientation [lindex $place 2] -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Channels carry wires only, so hard blockages keep cells and taps out of them.
set channels [list \
  [list [expr {$lane_x0 + $lane_width}] 0 $lane_x1 $spine_y0] \
  [list [expr {$lane_x0 + $lane_width}] $upper_lane_y $lane_x1 $die_height] \
  [list [expr {$lane_x1 + $lane_width}] 0 $reorder_x $spine_y0] \
  [list [expr {$lane_x1 + $lane_width}] $upper_lane_y $reorder_x $die_height]]
foreach box $channels {
  create_blockage -region $box
}

# ROWS AND TAPS
# Rows are split around the channels first, so that no tap lands in one.
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [$site_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      set cut_start [expr {round($x0 * $dbu)}]
      set cut_end [expr {round($x1 * $dbu)}]
      if {$cut_start > $start} {
        lappend kept [list $start [expr {min($end, $cut_start)}]]
      }
      if {$cut_end < $end} {
        lappend kept [list [expr {max($start, $cut_end)}] $end]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set start [expr {int(ceil(double($start) / $site_width)) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site_master $start $row_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# SCAN FLOPS
# The TAP runs on tck and stays off the chains, so its flops go back to plain flops after the swap.
set scan_enable_port scan_en
source scripts/scan_swap.tcl
set restored 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match u_tap.* [$inst getName]] || ![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr restored
}
global_connect
puts "TAP flops kept off the chains: $restored"

# PORT REGISTERS
# The registers at the doorbell, completion and request pins are fenced within reach of their pins,
# because the port budgets leave about a third of a cycle for the wire between pin and register.
proc fence_port_cells {name box ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach port [get_ports $ports] {
    set net [$block findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "$name: $count cells fenced"
}

fence_port_cells west_ports [list 0 0 $port_reach $die_height] {cpl_* rreq_*}
fence_port_cells north_ports [list 0 [expr {$die_height - $port_reach}] [expr {$lane_x0 - $partition_halo}] $die_height] {db_*}

# PINS
# Doorbells at the north-west corner, completions and requests on the west edge, WQEs on the east
# edge in line with the reorder, and the test pins on the south edge under the west strip, where
# their port buffers have rows. The reorder's chains leave under the reorder.
set lane_channel_x0 [expr {$lane_x0 + $lane_width}]
set reorder_top [expr {$reorder_y + $reorder_height}]
set_io_pin_constraint -pin_names [get_ports {db_*}] -region top:0-[expr {$lane_x0 - 1}]
set_io_pin_constraint -pin_names [get_ports {cpl_* rreq_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {wqe_*}] -region right:$reorder_y-$reorder_top

source [file join [file dirname [info script]] scan_ports.tcl]
set west_test_ports [get_ports {tck tms tdi tdo trst_n rst_n scan_en test_mode}]
set reorder_test_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  if {$chain >= $reorder_first_chain && $chain < $top_first_chain} {
    lappend reorder_test_ports $port
  } else {
    lappend west_test_ports $port
  }
}
set_io_pin_constraint -pin_names $west_test_ports -region bottom:0-[expr {$lane_x0 - 1}]
set_io_pin_constraint -pin_names $reorder_test_ports \
  -region bottom:[expr {$reorder_x + 1}]-[expr {$reorder_x + $reorder_width - 1}]

# The clock enters in the middle of the channel between lanes 2 and 3 and runs straight up to the spine.
# The other pins are placed after the power grid, whose straps they must keep clear of.
place_pin -pin_name clk -layer M5 -location [list [expr {($lane_channel_x0 + $lane_x1) / 2}] 0] -force_to_die_boundary

write_db $::env(RESULTS)/2_floorplan.odb
