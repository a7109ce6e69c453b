# Static drop at the partitions' supply pins

set check ir-partition-pins
set top_dir $::env(IR_TOP_DIR)
set top_db $::env(IR_TOP_DB)
set port_dir $::env(IR_PORT_DIR)
set out_dir $::env(IR_OUT)
set top_limit $::env(IR_TOP_LIMIT_PCT)
set limit $::env(IR_LIMIT_PCT)
set nets {VDD VSS}

proc fail {message} {
    global check
    puts "$check: $message"
    puts "FAIL: $check"
    exit 1
}

foreach value [list $top_limit $limit] {
    if {![string is double -strict $value]} { fail "unparsed: limit '$value'" }
}

set inputs [list $top_db $port_dir/ir/VDD.tcl]
foreach net $nets {
    lappend inputs $top_dir/ir/$net.tcl $port_dir/ir/$net.voltage.csv $port_dir/ir/$net.current.csv
}
foreach file $inputs {
    if {![file readable $file]} { fail "missing file $file" }
}
file mkdir $out_dir

# Read the supply voltage, layer resistances, instance powers and bump points of a sign-off IR run.
# Only its plain settings are evaluated, in a safe interpreter, and nothing else of the script runs.
proc read_run {file} {
    set settings [interp create -safe]
    set run {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^set ::so::(volts|ohms|watts|sources) (.*)$} $line -> key value]} {
            dict set run $key [$settings eval "set value $value"]
        }
    }
    close $handle
    interp delete $settings
    foreach key {volts ohms watts sources} {
        if {![dict exists $run $key]} { fail "unparsed: no $key in $file" }
    }
    return $run
}

# Read the partition's M5-M6 via currents, at their M6 end
proc read_pin_currents {file} {
    set currents {}
    set handle [open $file]
    gets $handle header
    if {![string match "Node0 Layer,*,Current" $header]} { fail "unparsed: header of $file" }
    while {[gets $handle line] >= 0} {
        if {![string match {M[56],*,M[56],*} $line]} continue
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        if {$layer0 eq $layer1} continue
        if {![string is double -strict $current]} { fail "unparsed: $line in $file" }
        lappend currents [expr {$layer0 eq "M6" ? [list $x0 $y0 $current] : [list $x1 $y1 $current]}]
    }
    close $handle
    return $currents
}

# Find the worst drop in a voltage file
proc worst_drop {file net volts pattern {skip ""}} {
    set worst {0.0 none 0 0}
    set handle [open $file]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { fail "unparsed: header of $file" }
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string match $pattern $inst] || [string match $skip $inst]} continue
        if {![string is double -strict $voltage]} { fail "unparsed: $line in $file" }
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
    }
    close $handle
    return $worst
}

# Map a partition point to the top
proc place_point {partition x y} {
    set outline [$partition getBBox]
    if {[$partition getOrient] eq "MX"} {
        set y [expr {[[$partition getMaster] getHeight] - $y}]
    }
    return [list [expr {[$outline xMin] + $x}] [expr {[$outline yMin] + $y}]]
}

# Read both levels' sign-off runs
foreach net $nets {
    set top_run($net) [read_run $top_dir/ir/$net.tcl]
}
set volts [dict get $top_run(VDD) volts]
set top_watts [dict get $top_run(VDD) watts]
set port_watts 0.0
foreach {inst power} [dict get [read_run $port_dir/ir/VDD.tcl] watts] { set port_watts [expr {$port_watts + $power}] }
puts [format "%s: sign-off runs %s and %s read, supply %s V, partition %.2f mW" $check $top_dir $port_dir $volts [expr {1e3 * $port_watts}]]

# Check the partition's pin currents
foreach net $nets {
    set pin_currents($net) [read_pin_currents $port_dir/ir/$net.current.csv]
    set drawn($net) 0.0
    foreach point $pin_currents($net) { set drawn($net) [expr {$drawn($net) + [lindex $point 2]}] }
    if {abs($drawn($net) * $volts - $port_watts) > 0.01 * $port_watts} {
        fail [format "%s pins of the partition pass %.2f mA, not its %.2f mW" $net [expr {1e3 * $drawn($net)}] [expr {1e3 * $port_watts}]]
    }
    puts [format "%s: %s partition draws %.2f mA at %d points of its M6 pins" $check $net \
        [expr {1e3 * $drawn($net)}] [llength $pin_currents($net)]]
}

# Read the top with sign-off's resistances
suppress_message ORD 2011
if {[catch { read_db $top_db } message]} { fail "stopped reading $top_db: $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {layer ohms} [dict get $top_run(VDD) ohms] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { fail "unparsed: layer $layer" }
    $tech_layer setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Load the top's own cells
set partitions {}
set counted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ilkn_port"} {
        lappend partitions $inst
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $top_watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $top_watts $name]
        incr counted
    }
}
if {[llength $partitions] != 4} { fail "found [llength $partitions] partitions, not 4" }
puts "$check: $counted top instances at their sign-off power"

# Collect the vias onto the partitions
foreach net $nets {
    foreach partition $partitions { set vias($net,[$partition getName]) {} }
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach partition $partitions {
                set outline [$partition getBBox]
                if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                    lappend vias($net,[$partition getName]) [list $x $y]
                }
            }
        }
    }
}

# Write the load masters
set lef $out_dir/ir_load.lef
set handle [open $lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net $nets use {POWER GROUND} {
    puts $handle "MACRO ir_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;"
    puts $handle "    END\n  END $net\nEND ir_load_$net"
}
puts $handle "END LIBRARY"
close $handle
if {[catch { read_lef -library $lef } message]} { fail "stopped reading $lef: $message" }

# Place a load or probe
proc add_load {name net point power} {
    global block dbu
    lassign $point x y
    set load [odb::dbInst_create $block [[ord::get_db] findMaster ir_load_$net] $name]
    $load setLocation [expr {$x - $dbu / 20}] [expr {$y - $dbu / 20}]
    $load setPlacementStatus FIRM
    [$load findITerm $net] connect [$block findNet $net]
    psm::set_inst_power $load [sta::cmd_scene] $power
}

# Replace each partition by its M6 pins as plain wires, loaded where its own run draws current.
# psm draws a hardened block's whole current at the middle of each of its pin shapes, so that all
# of it passes one or two vias a strap. The probes at the vias carry no current.
foreach partition $partitions {
    set name [$partition getName]
    if {![dict exists $top_watts $name]} { fail "$name has no power in $top_dir/ir/VDD.tcl" }
    set power [dict get $top_watts $name]
    if {abs($power - $port_watts) > 0.01 * $power} {
        fail [format "%s is counted at %.2f mW, its own run at %.2f mW" $name [expr {1e3 * $power}] [expr {1e3 * $port_watts}]]
    }
    if {[$partition getOrient] ni {R0 MX}} { fail "$name is placed [$partition getOrient], not R0 or MX" }

    foreach net $nets {
        if {[llength $vias($net,$name)] == 0} {
            puts "$check: $net $name has no M6-M7 via over it, MISS"
            set cut_off 1
        }
        set iterm [$partition findITerm $net]
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                lassign [place_point $partition [$box xMin] [$box yMin]] x0 y0
                lassign [place_point $partition [$box xMax] [$box yMax]] x1 y1
                odb::dbSBox_create $wire [$box getTechLayer] $x0 [expr {min($y0, $y1)}] $x1 [expr {max($y0, $y1)}] STRIPE
            }
        }
        $iterm disconnect

        set index 0
        foreach point $pin_currents($net) {
            lassign $point x y current
            set point [place_point $partition [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            add_load ir_load_${name}_${net}_$index $net $point [expr {$power * $current / $drawn($net)}]
            incr index
        }
        set index 0
        foreach point $vias($net,$name) {
            add_load ir_probe_${name}_${net}_$index $net $point 0.0
            incr index
        }
        puts [format "%s: %s %s %.2f mW at %d points, %d vias" $check $net $name [expr {1e3 * $power}] \
            [llength $pin_currents($net)] [llength $vias($net,$name)]]
    }
}
if {[info exists cut_off]} {
    puts "FAIL: $check"
    exit 1
}

# Feed each rail at the bumps
set failures 0
foreach net $nets {
    set sources $out_dir/$net.sources.csv
    set handle [open $sources w]
    foreach source [dict get $top_run($net) sources] {
        lassign $source layer box
        lassign $box x0 y0 x1 y1
        if {$layer ne "M9" || $x1 - $x0 != $y1 - $y0} { fail "unparsed: source $source" }
        puts $handle [format "%.4f,%.4f,%.4f,%s" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
            [expr {double($x1 - $x0) / $dbu}] [expr {$net eq "VDD" ? $volts : 0}]]
    }
    close $handle

    puts "$check: $net solving, [llength [dict get $top_run($net) sources]] bump points"
    set voltages $out_dir/$net.voltage.csv
    file delete $voltages
    if {[catch { analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages } message]} {
        fail "$net solve stopped: $message"
    }
    if {![file readable $voltages]} { fail "$net solve wrote no $voltages" }

    # Judge the partitions' pins
    lassign [worst_drop $port_dir/ir/$net.voltage.csv $net $volts *] port_drop port_inst
    set port_pct [expr {100.0 * $port_drop / $volts}]
    puts [format "%s: %s partition's own drop %.2f%%, %.1f mV at %s" $check $net $port_pct [expr {1e3 * $port_drop}] $port_inst]
    foreach partition $partitions {
        set name [$partition getName]
        lassign [worst_drop $voltages $net $volts ir_probe_${name}_*] via_drop
        lassign [worst_drop $voltages $net $volts ir_load_${name}_*] drop inst x y
        if {$inst eq "none"} { fail "$net has no voltage at the pins of $name" }
        set top_pct [expr {100.0 * $drop / $volts}]
        set total [expr {$top_pct + $port_pct}]
        set verdict [expr {$top_pct <= $top_limit && $total <= $limit ? "ok" : "MISS"}]
        if {$verdict ne "ok"} { incr failures }
        puts [format "%s: %s %s vias %.2f%%, pins %.2f%% at (%s, %s um), limit %.1f%%, with the partition %.2f%%, limit %.1f%%, %s" \
            $check $net $name [expr {100.0 * $via_drop / $volts}] $top_pct $x $y $top_limit $total $limit $verdict]
    }

    # Judge the band's cells
    lassign [worst_drop $voltages $net $volts * ir_*] drop inst x y
    set top_pct [expr {100.0 * $drop / $volts}]
    set verdict [expr {$top_pct <= $top_limit ? "ok" : "MISS"}]
    if {$verdict ne "ok"} { incr failures }
    puts [format "%s: %s band %.2f%%, %.1f mV at %s (%s, %s um), limit %.1f%%, %s" \
        $check $net $top_pct [expr {1e3 * $drop}] $inst $x $y $top_limit $verdict]
}

if {$failures} {
    puts "FAIL: $check"
    exit 1
}
puts "PASS: $check"
