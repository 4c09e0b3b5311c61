# Metal-only ECO route of the routed top
source $::env(FLOW_DIR)/common.tcl

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Read the edited database and the nets whose pins changed
read_libraries
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

set file [open $::env(ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $file]]]
close $file
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $::env(ECO_NETS) is not in $::env(ECO_DATABASE)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "net $name is a supply or special net, which the ECO route does not route"
  }
  lappend changed $net
}
if {![llength $changed]} {
  error "$::env(ECO_NETS) names no net"
}
puts "Nets to route: [llength $changed] ([join $names { }])"

# Drop the changed nets' wires and guides
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Hold every other net as a special net
# The router rips up and moves any regular net near its work, the clock
# trunk included, and neither wire type FIXED nor dont_touch stops it, but
# it never changes a special net's wires. Each held net therefore gives up
# its wire, which is kept aside unchanged, and takes the same shapes as
# special wires. Its guides are kept aside too, because the router stops on
# guides of a net without pins (DRT-0218).
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  dict set layers [$layer getId] $layer
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held_wires {}
set held_guides {}
set held_nets {}
set segments 0
set vias 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} {
    continue
  }
  lappend held_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]

    # Copy the segments and vias
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
          incr vias
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
          incr segments
        }
      }
    }

    # Copy the router's patches
    # The path iterator skips the rectangles that the router adds to meet
    # minimum area, so they are read from the wire's own encoding, where
    # each one follows the layer and point of the path that it starts.
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 31) != 14} {
        continue
      }
      if {$index < 3 || ([$wire getOpcode [expr {$index - 3}]] & 31) != 0
          || ([$wire getOpcode [expr {$index - 2}]] & 31) != 4 || ([$wire getOpcode [expr {$index - 1}]] & 31) != 5} {
        error "a patch of [$net getName] does not start its own path, so its layer is not known"
      }
      set layer [dict get $layers [$wire getData [expr {$index - 3}]]]
      set x [$wire getData [expr {$index - 2}]]
      set y [$wire getData [expr {$index - 1}]]
      odb::dbSBox_create $special_wire $layer \
        [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
      incr patches
    }

    $wire detach
    dict set held_wires [$net getName] $wire
  }

  # Keep the guides aside
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set held_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
}
puts "Held [llength $held_nets] nets as special nets: $segments segments, $vias vias, $patches patches ([elapsed])"

# Read the shapes of a net's wire, each as its layer and box
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Add the router's patches, which the path iterator skips
  set length [$wire length]
  for {set index 3} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    if {([$wire getOpcode [expr {$index - 3}]] & 31) != 0 || ([$wire getOpcode [expr {$index - 2}]] & 31) != 4
        || ([$wire getOpcode [expr {$index - 1}]] & 31) != 5} {
      error "a patch of [$net getName] does not start its own path, so its layer is not known"
    }
    set layer [[dict get $::layers [$wire getData [expr {$index - 3}]]] getName]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lappend boxes [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
  }
  return $boxes
}

# Route the changed nets
# An incremental global route in a new session sees no pin change on a
# database that was edited before it, and keeps the old guides, so the
# changed nets are routed afresh, alone. The access points that the
# database keeps crash the detailed router when it writes its own (SIGSEGV
# in dbITerm::setAccessPoint), so they are cleared and the router finds
# them again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
puts "Global route of the changed nets done ([elapsed])"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set drc_report $eco_dir/reports/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router markers left: $markers ([elapsed])"

# Give the held nets back their wires and guides
foreach net $held_nets {
  set name [$net getName]
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  if {[dict exists $held_wires $name]} {
    [dict get $held_wires $name] attach $net
  }
  foreach guide [dict get $held_guides $name] {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}
if {$markers > 0} {
  write_db $eco_dir/$design-drc.odb
  error "the ECO route left $markers markers, see $drc_report"
}

# Check the changed nets for antennas
# A metal-only ECO cannot add diodes, so a violation stops the stage.
set antennas 0
foreach net $changed {
  incr antennas [check_antennas -net [$net getName]]
}
puts "Changed nets with antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas changed nets break the antenna rule"
}

# Check the clock nets' spacing rule
# Held nets keep no non-default rule while they are special, so the router
# spaces new wires from a clock net by the layer's own rule. Every new shape
# closer to a clock net's shape than that net's rule allows is counted.
set new_boxes {}
foreach net $changed {
  lappend new_boxes {*}[wire_boxes $net]
}
set close_pairs 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $net in $changed} {
    continue
  }
  foreach box [wire_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    set layer_rule [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    foreach new $new_boxes {
      lassign $new new_layer nx1 ny1 nx2 ny2
      if {$new_layer ne $layer} {
        continue
      }
      set dx [expr {max(0, $nx1 - $x2, $x1 - $nx2)}]
      set dy [expr {max(0, $ny1 - $y2, $y1 - $ny2)}]
      if {hypot($dx, $dy) < $spacing} {
        incr close_pairs
        puts "New wire on $layer within [expr {hypot($dx, $dy)}] of [$net getName], whose rule asks for $spacing"
      }
    }
  }
}
puts "New shapes closer to a clock net than its rule: $close_pairs"
if {$close_pairs > 0} {
  error "$close_pairs new shapes break a clock net's spacing rule"
}

# Write the database, DEF and netlist
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/$design.v
puts "ECO database, DEF and netlist written to $eco_dir ([elapsed])"

# Check that only the changed nets' wiring differs
# This runs before the GDS is written, so that a route that moved another
# net leaves no GDS behind.
set allowed {}
foreach name $names {
  lappend allowed --allow $name
}
exec python3 $::env(FLOW_DIR)/../scripts/compare_wiring.py $::env(ECO_REFERENCE_DEF) $eco_dir/$design.def \
  {*}$allowed >@ stdout 2>@ stderr

# Stream out the GDS as the finish stage does
# The technology file names its LEFs relative to the DEF's folder, so it is
# written for the ECO's folder.
set layer_tech $::env(OBJECTS_DIR)/klayout_eco.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $layer_tech \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $eco_dir >@ stdout 2>@ stderr
set layouts $::env(GDS_FILES)
foreach view $::env(ADDITIONAL_LEFS) {
  set layout [glob -nocomplain $::env(PLATFORM_DIR)/gds/[file rootname [file tail $view]]*.gds]
  if {$layout ne "" && $layout ni $layouts} {
    lappend layouts {*}$layout
  }
}
puts "Layouts merged into the GDS: $layouts"
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$design -rd in_def=$eco_dir/$design.def \
  -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$eco_dir/$design.gds \
  -rd tech_file=$layer_tech -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
puts "GDS written: $eco_dir/$design.gds ([elapsed])"

# Run the kit's DRC deck on the window round the changed nets
# The router does not weigh corner spacing against the held nets' special
# wires: the first ECO route on release 1.3's top left three M3
# corner-spacing markers between new wires and held nets, which it did not
# report and the sign-off found. The deck's spacing rules are run on the
# routing layers of the window in 1.3's GDS and in this one, and a marker
# that only this one has keeps the GDS from the final name.
if {[catch {exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/../scripts/window_drc.py $::env(ECO_REFERENCE_GDS) \
              $eco_dir/$design.gds --def $eco_dir/$design.def --nets $::env(ECO_NETS) \
              --deck $::env(PLATFORM_DIR)/drc/asap7.lydrc --out $eco_dir/window_drc >@ stdout 2>@ stderr}]} {
  file rename -force $eco_dir/$design.gds $eco_dir/$design-drc.gds
  error "the ECO adds DRC markers in the window round its nets, see $eco_dir/window_drc"
}
