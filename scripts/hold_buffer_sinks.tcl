# ----------------------------------------------------------------------
# hold_buffer_sinks.tcl     Hold buffer endpoints by class, with hold slack
# ----------------------------------------------------------------------
# Times in ps. One corner a session, on a routed lane.

set corner  [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set mode    [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set out     $::env(HOLD_OUT)
file mkdir $out

# ======================================================================
# Layout, constraints and wires
# ======================================================================
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS_$corner) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
  set wires "read from $::env(HOLD_SPEF)"
} else {
  source $::env(KIT_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ======================================================================
# Endpoint classes
# ======================================================================
# Instance names keep the RTL hierarchy, so a register's unit is its
# name's prefix. The first pattern that matches wins. The register banks
# that release 1.3 gated are named apart in each release.
set units {
  *.u_collar.*                   {BIST collars}
  u_sorter.g_heap*.g_flop_level* {heap flop levels}
  u_sorter.g_heap*               {heap, other registers}
  u_sorter.*                     {sorter}
  u_def_cache.g_entry*           {definition cache queue}
  u_def_cache.entry*             {definition cache queue}
  u_def_cache.flight_*           {definition cache in-flight}
  u_def_cache.*                  {definition cache, other}
  u_stepper.g_word*              {stepper word queue}
  u_stepper.word_entry*          {stepper word queue}
  u_stepper.*                    {stepper, other}
  u_orient.*                     {orientation}
  u_strip_cut.*                  {strip cut}
  u_turned_buffer.*              {turned buffer}
  u_*_port.*                     {port registers}
  g_chain*                       {lockup latches}
  spare_*                        {spare cells}
  *                              {lane control}
}

set gate_groups {
  *.u_sram.*                     {memory}
  *g_flop_level*                 {heap level}
  *                              {register bank}
}

set macro_pins {
  addr_in   address
  raddr_in  {read address}
  waddr_in  {write address}
  wd_in     {write data}
  wdata_in  {write data}
  wmask_in  {write mask}
  ce_in     {chip enable}
  we_in     {write enable}
  wen_in    {write enable}
  ren_in    {read enable}
}

proc first_match {name table} {
  foreach {pattern label} $table {
    if {[string match $pattern $name]} { return $label }
  }
  return ""
}

proc is_port {object} {
  expr {[sta::object_type $object] eq "Port"}
}

proc pin_class {pin} {
  global units gate_groups macro_pins
  if {[is_port $pin]} { return "output port" }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] "" port
  if {[string match fake* $cell]} {
    set kind [expr {[dict exists $macro_pins $port] ? [dict get $macro_pins $port] : $port}]
    return "$cell $kind"
  }
  if {[string match ICG* $cell]} {
    return "[first_match $name $gate_groups] clock gate $port"
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $cell]} {
    return "[first_match $name $units] $port"
  }
  return "logic $cell $port"
}

proc is_endpoint {pin} {
  if {[is_port $pin]} { return 1 }
  regexp {^(fake|ICG|SDF|DFF|DLL|DHL|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [get_property $inst ref_name]
}

# ======================================================================
# Buffer chains
# ======================================================================
# A chain runs through buffers to the pins that it feeds. A chain that
# ends on logic is followed by timing instead: the endpoint of the worst
# hold path through its first buffer.
proc output_pin {inst} {
  get_pins -of_objects $inst -filter "direction == output"
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list [output_pin $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { lappend sinks $port }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[is_buffer $load]} {
        lappend pending [output_pin $load]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Worst hold path to an endpoint, with every figure taken off the path
# before the next query, which frees it.
set depth      10
set path_cache [dict create]
proc worst_hold {pin} {
  global path_cache depth
  set key [get_full_name $pin]
  if {[dict exists $path_cache $key]} { return [dict get $path_cache $key] }
  set rows {}
  foreach end [find_timing_paths -to $pin -path_delay min -group_path_count $depth -endpoint_path_count $depth] {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
    }
    set clock_pin ""
    catch { set clock_pin [get_full_name [get_property $end endpoint_clock_pin]] }
    lappend rows [dict create slack [get_property $end slack] \
      start [get_full_name [get_property $end startpoint]] clock_pin $clock_pin \
      capture [expr {[$end target_clk_delay] * 1e12}] margin [expr {[$end margin] * 1e12}] \
      required [expr {[$end data_required_time] * 1e12}] points $points]
  }
  dict set path_cache $key $rows
  return $rows
}

proc through_endpoint {inst} {
  set ends [find_timing_paths -through [output_pin $inst] -path_delay min -group_path_count 1]
  if {![llength $ends]} { return "" }
  get_full_name [get_property [lindex $ends 0] endpoint]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} { set found [get_ports -quiet $name] }
  if {$found eq ""} { error "hold_buffer_sinks.tcl: no pin or port $name" }
  return $found
}

set buffers [lsearch -all -inline -regexp [lmap cell [get_cells -quiet hold*] { get_full_name $cell }] {^hold[0-9]+$}]
if {![llength $buffers]} { error "hold_buffer_sinks.tcl: no hold buffer in $::env(HOLD_DEF)" }

# Other sessions of the same layout take the endpoints of the first, so
# that every corner reads the same endpoints.
set endpoint_of [dict create]
set place_of    [dict create]
if {[info exists ::env(HOLD_ENDPOINTS)]} {
  set in [open $::env(HOLD_ENDPOINTS)]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] buffer master place class endpoint
    dict set endpoint_of $buffer $endpoint
    dict set place_of $buffer $place
  }
  close $in
  if {[dict size $endpoint_of] != [llength $buffers]} {
    error "hold_buffer_sinks.tcl: $::env(HOLD_ENDPOINTS) lists [dict size $endpoint_of] buffers, the layout has [llength $buffers]"
  }
} else {
  foreach buffer $buffers {
    set inst  [get_cells $buffer]
    set sinks [chain_sinks $inst]
    set feeds_logic 0
    foreach pin $sinks {
      if {![is_endpoint $pin]} { set feeds_logic 1 }
    }
    if {[llength $sinks] && !$feeds_logic} {
      # at the endpoints: the one with the least hold slack
      set place endpoint
      set worst ""
      dict set endpoint_of $buffer ""
      foreach pin $sinks {
        set paths [worst_hold $pin]
        if {![llength $paths]} continue
        set slack [dict get [lindex $paths 0] slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          dict set endpoint_of $buffer [get_full_name $pin]
        }
      }
    } else {
      set place logic
      dict set endpoint_of $buffer [through_endpoint $inst]
    }
    dict set place_of $buffer $place
  }
}

# ======================================================================
# Buffers by class
# ======================================================================
set class_pins   [dict create]
set buffer_count [dict create]
set logic_count  [dict create]
set rows {}
foreach buffer $buffers {
  set endpoint [dict get $endpoint_of $buffer]
  set class "no hold path"
  if {$endpoint ne ""} {
    set class [pin_class [pin_or_port $endpoint]]
    dict set class_pins $class $endpoint 1
  }
  dict incr buffer_count $class
  if {[dict get $place_of $buffer] eq "logic"} { dict incr logic_count $class }
  lappend rows [join [list $buffer [get_property [get_cells $buffer] ref_name] \
    [dict get $place_of $buffer] $class $endpoint] \t]
}
set file [open $out/buffers.txt w]
puts $file [join {buffer master place class endpoint} \t]
puts $file [join $rows \n]
close $file

set classes [lsort [dict keys $buffer_count]]
set file [open $out/classes.txt w]
puts $file [format "%-48s %8s %10s %10s" class buffers "on logic" endpoints]
foreach class $classes {
  set on_logic [expr {[dict exists $logic_count $class] ? [dict get $logic_count $class] : 0}]
  set pins [expr {[dict exists $class_pins $class] ? [dict size [dict get $class_pins $class]] : 0}]
  puts $file [format "%-48s %8d %10d %10d" $class [dict get $buffer_count $class] $on_logic $pins]
}
puts $file [format "%-48s %8d" all [llength $buffers]]
close $file

# Against an earlier layout's classes
if {[info exists ::env(HOLD_BEFORE)]} {
  set before [dict create]
  set in [open $::env(HOLD_BEFORE)]
  gets $in
  while {[gets $in line] >= 0} {
    if {[regexp {^(.*\S)\s+(\d+)\s+\d+\s+\d+$} $line -> class count]} {
      dict set before $class $count
    } elseif {[regexp {^all\s+(\d+)$} $line -> count]} {
      set before_all $count
    }
  }
  close $in
  set file [open $out/compare.txt w]
  puts $file [format "%-48s %8s %8s %8s" class before now change]
  foreach class [lsort -unique [concat [dict keys $before] $classes]] {
    set then [expr {[dict exists $before $class] ? [dict get $before $class] : 0}]
    set now  [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
    puts $file [format "%-48s %8d %8d %+8d" $class $then $now [expr {$now - $then}]]
  }
  puts $file [format "%-48s %8d %8d %+8d" all $before_all [llength $buffers] [expr {[llength $buffers] - $before_all}]]
  close $file
}

# ======================================================================
# Hold slack at each endpoint
# ======================================================================
# Each path's slack is also given less the delay of the hold buffers on
# it, input to output pin; the endpoint's figure without them is the
# least of these over its worst paths. Launch and capture are the clock
# arrivals that the check takes, early at the start register and late at
# the endpoint. Skew compares the two late arrivals, without the derates.
# Clock reconvergence gives credit only down to the last buffer that the
# two clocks share, so a path between registers behind different clock
# gates, or from an ungated register to a gated one, keeps less of it.
proc launch_pin {start} {
  if {[is_port [pin_or_port $start]]} { return "" }
  set inst [file dirname $start]
  switch -glob -- [file tail $start] {
    rdata_out* { set clock rclk }
    rd_out*    { set clock clk }
    default    { set clock CLK }
  }
  get_pins -quiet $inst/$clock
}

# Nearest clock gate above a clock pin, empty where the tree reaches the
# clock port through buffers alone
proc clock_gate {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} { return [get_full_name $inst] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} { return "" }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return ""
}

proc gate_relation {launch_clock capture_clock} {
  if {$launch_clock eq "" || $capture_clock eq ""} { return port }
  set launch  [clock_gate $launch_clock]
  set capture [clock_gate [get_pins $capture_clock]]
  if {$launch eq $capture} { return [expr {$launch eq "" ? "ungated" : "one gate"}] }
  return across
}

proc buffer_delay {points} {
  set total 0.0
  set count 0
  set previous ""
  foreach {name arrival} $points {
    if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $previous ne ""} {
      lassign $previous previous_name previous_arrival
      if {$previous_name eq "$buffer/A"} {
        set total [expr {$total + $arrival - $previous_arrival}]
        incr count
      }
    }
    set previous [list $name $arrival]
  }
  list $total $count
}

set endpoints [lsort -unique [lsearch -all -inline -not [dict values $endpoint_of] ""]]
set table {}
foreach endpoint $endpoints {
  set paths [worst_hold [pin_or_port $endpoint]]
  if {![llength $paths]} continue
  set worst [lindex $paths 0]
  set without ""
  foreach path $paths {
    lassign [buffer_delay [dict get $path points]] delay count
    set less [expr {[dict get $path slack] - $delay}]
    if {$without eq "" || $less < $without} { set without $less }
  }
  lassign [buffer_delay [dict get $worst points]] delay count
  set capture [dict get $worst capture]
  set margin  [dict get $worst margin]
  set credit  [expr {[dict get $worst required] - $capture - $margin}]
  set launch  ""
  set skew    ""
  set clock   [launch_pin [dict get $worst start]]
  if {$clock ne ""} {
    set launch [get_property $clock arrival_min_rise]
    set skew   [expr {$capture - [get_property $clock arrival_max_rise]}]
  }
  set gates [gate_relation $clock [dict get $worst clock_pin]]
  lappend table [list [pin_class [pin_or_port $endpoint]] $endpoint [dict get $worst start] \
    $launch $capture $skew $margin $credit $count $delay [dict get $worst slack] $without $gates]
}

proc number {value} {
  if {$value eq ""} { return "-" }
  format %.1f $value
}

set file [open $out/endpoints_$corner.txt w]
puts $file [join {class endpoint start launch capture skew margin credit buffers buffer_delay slack without gates} \t]
foreach row $table {
  lassign $row class endpoint start launch capture skew margin credit count delay slack without gates
  puts $file [join [list $class $endpoint $start [number $launch] [number $capture] [number $skew] \
    [number $margin] [number $credit] $count [number $delay] [number $slack] [number $without] $gates] \t]
}
close $file

# ======================================================================
# Summary by class
# ======================================================================
proc column {rows index} {
  lmap row $rows { lindex $row $index }
}

proc mean {values} {
  set values [lsearch -all -inline -not $values ""]
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set file [open $out/summary_$corner.txt w]
puts $file "corner $corner, mode $mode, wires $wires"
puts $file "[llength $buffers] hold buffers, [llength $endpoints] endpoints, worst hold [number [worst_slack -min]] ps"
puts $file ""
puts $file "worst, without  least hold slack, with the buffers and less their delay"
puts $file "short           endpoints that miss hold without their buffers"
puts $file "skew            mean capture less launch clock, late arrivals"
puts $file "credit          required less capture clock and hold margin"
puts $file "across          endpoints whose launch and capture clocks part above a clock gate"
puts $file ""
puts $file [format "%-48s %9s %9s %9s %9s %9s %9s %9s" class endpoints worst without short skew credit across]
foreach class $classes {
  set members [lsearch -all -inline -index 0 -exact $table $class]
  if {![llength $members]} continue
  set short 0
  foreach without [column $members 11] {
    if {$without < 0} { incr short }
  }
  set across [llength [lsearch -all -exact [column $members 12] across]]
  puts $file [format "%-48s %9d %9s %9s %9d %9s %9s %9d" $class [llength $members] \
    [number [tcl::mathfunc::min {*}[column $members 10]]] [number [tcl::mathfunc::min {*}[column $members 11]]] \
    $short [number [mean [column $members 5]]] [number [mean [column $members 7]]] $across]
}

set samples 4
puts $file ""
puts $file "Endpoints that need their buffers most, by class"
foreach class $classes {
  set members [lsearch -all -inline -index 0 -exact $table $class]
  if {![llength $members]} continue
  puts $file "  $class"
  foreach row [lrange [lsort -real -index 11 $members] 0 [expr {$samples - 1}]] {
    lassign $row class endpoint start launch capture skew margin credit count delay slack without gates
    puts $file "    $endpoint <- $start ($gates)"
    puts $file [format "      launch %6s  capture %6s  skew %5s  margin %5s  credit %5s  buffers %d %5s  slack %5s  without %6s" \
      [number $launch] [number $capture] [number $skew] [number $margin] [number $credit] $count [number $delay] \
      [number $slack] [number $without]]
  }
}
close $file
puts [read [set in [open $out/summary_$corner.txt]]]
close $in
