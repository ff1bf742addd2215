# Port timing of the engine's timing model against the routed top at one corner

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set figures $::env(COMPARE_FIGURES)

# One path of each interface and direction, from the port with the least setup slack in the routed top
set interfaces {
  {video in}      input  {vin*_valid vin*_sof vin*_eol vin*_stream vin*_data[*]}
  {video in}      output {vin*_ready}
  {video out}     input  {vout*_ready}
  {video out}     output {vout*_valid vout*_sof vout*_eol vout*_stream vout*_data[*]}
  {register port} input  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  {register port} output {reg_ack reg_rdata[*]}
}

# Worst setup path from or to the ports
proc worst_path {direction ports} {
  set side [dict get {input -from output -to} $direction]
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "compare: no setup path [string range $side 1 end] [get_full_name $ports]"
  }
  return $worst
}

# The port's figure counts from the clock edge at the clock pin: for an input the latest arrival at the port
# that meets setup, for an output the arrival at the port
proc port_figure {direction path} {
  set points [get_property $path points]
  if {$direction eq "input"} {
    return [expr {[get_property [lindex $points 0] arrival] + [get_property $path slack]}]
  }
  return [get_property [lindex $points end] arrival]
}

read_lef $platform/lef/sg13g2_tech.lef
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib

if {$view eq "routed"} {
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_liberty $partition_views/${partition_master}_$corner.lib
  read_db $::env(FLOW_OUT)/final.odb
} else {
  # The model stands alone in a top with the same ports, named after the routed netlist's
  read_lef $::env(COMPARE_ABSTRACT)
  read_liberty $::env(COMPARE_MODEL)
  set channel [open $::env(FLOW_OUT)/final.v r]
  set netlist [read $channel]
  close $channel
  if {![regexp "(?:^|\n)module $block_name \\((.*?)\\);\n(.*?)\n *wire " $netlist - port_list declarations]} {
    error "compare: no module $block_name in final.v"
  }
  set names [lmap name [split $port_list ,] {string trim $name}]
  set wrapper "module ${block_name}_model ([join $names {, }]);\n"
  foreach line [split $declarations "\n"] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      append wrapper "$line\n"
    }
  }
  append wrapper " $block_name u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\n"
  append wrapper "endmodule\n"
  set wrapper_file [file dirname $figures]/${block_name}_model.v
  set channel [open $wrapper_file w]
  puts -nonewline $channel $wrapper
  close $channel
  read_verilog $wrapper_file
  link_design ${block_name}_model
}

# The same constraints in both sessions. With the tree flag left unset, the port budgets count from the clock
# edge at the pin rather than from the registers' mean arrival, which the model has no registers to give.
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

if {$view eq "routed"} {
  read_spef $::env(COMPARE_SPEF)
  set channel [open $figures w]
  foreach {interface direction patterns} $interfaces {
    set path [worst_path $direction [get_ports $patterns]]
    set end [get_property $path [dict get {input endpoint output startpoint} $direction]]
    set port [get_property $path [dict get {input startpoint output endpoint} $direction]]
    puts $channel [list $interface $direction [get_full_name $port] [port_figure $direction $path] [get_full_name $end]]
  }
  close $channel
  exit
}

# Table and verdict
set tolerance $::env(COMPARE_TOLERANCE)
set channel [open $figures r]
set rows [split [string trim [read $channel]] "\n"]
close $channel
puts "compare: [file tail $::env(COMPARE_MODEL)] against the routed top at $corner, tolerance $tolerance %"
puts [format "%-14s %-4s %-16s %9s %9s %8s %7s  %s" interface path port "routed ns" "model ns" diff "diff %" "register in the routed top"]
set failed 0
foreach row $rows {
  lassign $row interface direction port routed end
  set model [port_figure $direction [worst_path $direction [get_ports $port]]]
  set difference [expr {$model - $routed}]
  set percent [expr {100.0 * abs($difference) / abs($routed)}]
  set verdict ""
  if {$percent > $tolerance} {
    set verdict "  FAIL"
    incr failed
  }
  puts [format "%-14s %-4s %-16s %9.3f %9.3f %+8.3f %7.2f  %s%s" $interface \
    [dict get {input in output out} $direction] $port $routed $model $difference $percent $end $verdict]
}
if {$failed} {
  puts "compare: FAIL, $failed of [llength $rows] figures differ by more than $tolerance %"
  exit 1
}
puts "compare: PASS, [llength $rows] figures within $tolerance %"
