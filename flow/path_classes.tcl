# ============================================================================
# path_classes.tcl : failing setup endpoints of one level, grouped by class
# ============================================================================
# Times a placed or routed database of one level in func at the slow corner
# and groups every endpoint below CLASS_SLACK_PS by the class of its path,
# with the count and the worst slack of each class.
#
#   LEVEL, RESULTS_DIR, SDC          as for every stage (flow/setup.tcl)
#   CLASS_ODB                        the database
#   CLASS_SPEF                       extracted parasitics; without it the
#                                    placement estimate is used
#   CLASS_TREE                       1 where the clock tree is built
#   CLASS_SLACK_PS                   threshold, default 0
#   CLASS_OUT                        report file
#   CORE_PERIOD_PS                   the period the constraints read
source [file join [file dirname [info script]] setup.tcl]

foreach key {CLASS_ODB CLASS_OUT} {
  if {![info exists ::env($key)]} {
    error "path_classes.tcl: $key is not set"
  }
}
set threshold [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0}]
set tree      [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]

read_db $::env(CLASS_ODB)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
if {$tree} {
  set ::clock_tree_built 1
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  read_sdc $::env(SDC)
  read_spef $::env(CLASS_SPEF)
} else {
  source $platform/setRC.tcl
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first rule whose start and end patterns both match names the class.
# Start and end are the full names of the path's start and end points.
if {$level eq "gemv_part"} {
  set rules {
    {ports: input port}               {^[a-z_]+(\[\d+\])?$}        {.}
    {ports: output port}              {.}                           {^[a-z_]+(\[\d+\])?$}
    {macro read to dot-product row}   {u_bank\.u_macro/}            {g_dot}
    {macro read, other}               {u_bank\.u_macro/}            {.}
    {arbiter to bank address}         {.}                           {u_bank\.u_macro/}
    {dot-product row}                 {.}                           {g_dot}
    {accumulator}                     {.}                           {u_accumulator_bank}
    {result drain}                    {.}                           {u_result_drain}
    {weight input}                    {.}                           {u_weight_input}
    {operand stage}                   {.}                           {u_operand_stage}
    {other}                           {.}                           {.}
  }
} else {
  set rules {
    {weight port in}                  {^w[01]_t}                    {.}
    {weight port out}                 {.}                           {^w[01]_tready}
    {vector port}                     {^vec_t}                      {.}
    {vector port}                     {.}                           {^vec_tready}
    {result port}                     {^res_t}                      {.}
    {result port}                     {.}                           {^res_t}
    {register port}                   {^ahb_}                       {.}
    {register port}                   {.}                           {^ahb_}
    {other port}                      {^[a-z_0-9]+(\[\d+\])?$}      {.}
    {other port}                      {.}                           {^[a-z_0-9]+(\[\d+\])?$}
    {partition out}                   {^u_part\d/}                  {.}
    {partition in}                    {.}                           {^u_part\d/}
    {stream checks}                   {.}                           {g_check}
    {stream checks}                   {g_check}                     {.}
    {walkers}                         {.}                           {g_walk}
    {merge}                           {.}                           {u_merge}
    {weight lanes}                    {.}                           {g_lane}
    {weight ingress}                  {.}                           {u_ingress}
    {vector store}                    {.}                           {u_vector}
    {index store}                     {.}                           {u_index}
    {host}                            {.}                           {u_host}
    {other}                           {.}                           {.}
  }
}

proc path_class {start end crossing} {
  if {$crossing} {
    return crossings
  }
  foreach {name from to} $::rules {
    if {[regexp -- $from $start] && [regexp -- $to $end]} {
      return $name
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $threshold]
set counts [dict create]
set worst  [dict create]
set sample [dict create]
foreach end $ends {
  set slack [expr {[get_property $end slack]}]
  set from  [get_full_name [get_property $end startpoint]]
  set to    [get_full_name [get_property $end endpoint]]
  set launch  [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set crossing [expr {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]}]
  set class [path_class $from $to $crossing]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst  $class $slack
    dict set sample $class "$from -> $to"
  }
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "# %s, func, slow corner, period %s ps, endpoints below %s ps, %s" \
  $level [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}] $threshold \
  [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne "" ? "extracted" : "placement estimate"}]]
puts $out [format "%-32s %8s %10s  %s" class endpoints worst_ps "worst path"]
foreach class [lsort [dict keys $counts]] {
  puts $out [format "%-32s %8d %10.1f  %s" $class [dict get $counts $class] \
    [dict get $worst $class] [dict get $sample $class]]
}
puts $out [format "%-32s %8d" total [llength $ends]]
close $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > [file rootname $::env(CLASS_OUT)].paths.rpt
puts "PATH CLASSES written to $::env(CLASS_OUT): [llength $ends] endpoints"
