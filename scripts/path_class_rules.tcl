# =============================================================================
# path_class_rules.tcl
# Path class rules shared by the class readings
# =============================================================================
#
# Set ::level to slice, top or flat before classify is called.

# Name, start pattern and end pattern, as regular expressions on the full
# names of the start and end points. Slice names are taken without the
# slice's instance, which is kept as the class's prefix "slice:" in the flat
# design. The first match wins.
set slice_classes {
  cfg_address_sums   {^cfg_}                       {^u_work_queue\.}
  cfg_other          {^cfg_}                       {.}
  tracker_free_tag   {.}                           {^u_tracker\.free_tag}
  head_to_gates      {^u_expansion\.}              {^u_tracker\..*u_icg/}
  return_to_values   {^u_value_return\.}           {^u_value_buffer\.}
  tracker_other      {^u_tracker\.}                {^u_tracker\.}
  value_read         {^u_value_buffer\.}           {^u_drain\.}
  run_merge          {.}                           {^u_run_merge\.}
  head_out           {.}                           {^head_}
  work_in            {^work_}                      {.}
  work_ready         {.}                           {^work_ready$}
  head_credit        {^head_credit}                {.}
  idx_in             {^idx_}                       {.}
  idx_out            {.}                           {^idx_}
  val_in             {^val_}                       {.}
  val_out            {.}                           {^val_}
  rst_n              {^rst_n$}                     {.}
  stat_out           {.}                           {^stat_}
  scan               {^scan_}                      {.}
}
set top_classes {
  rowptr_occupancy   {^rowptr_valid$}              {^u_rowptr_buffer\.}
  rowptr_in          {^rowptr_}                    {.}
  desc_in            {^desc_}                      {.}
  head_to_lane       {^u_slice[0-3]/head_}         {^g_lane\[}
  head_to_top        {^u_slice[0-3]/}              {.}
  desc_to_cfg        {^u_desc_intake\.}            {^u_slice[0-3]/cfg_}
  top_to_slice       {.}                           {^u_slice[0-3]/}
  apb_crossing       {^u_apb_regs\.}               {^u_core_regs\.}
  lane_out           {.}                           {^lane_}
  lane_ready         {^lane_ready}                 {.}
  idx_ports          {^idx_}                       {.}
  val_ports          {^val_}                       {.}
  apb                {^apb_}                       {.}
  scan               {^scan_}                      {.}
}

# The module of a point: its first name component without indices, or
# "port" for a port.
proc module_of {name} {
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return port
  }
  regsub {[./].*$} $name {} first
  regsub -all {\[[0-9]+\]} $first {} first
  return $first
}

proc classify {start end} {
  if {$::level ne "top" && [regexp {^u_slice[0-3]/} $end]} {
    set prefix [expr {$::level eq "flat" ? "slice:" : ""}]
    regsub {^u_slice[0-3]/} $start {} start
    regsub {^u_slice[0-3]/} $end {} end
    set table $::slice_classes
  } elseif {$::level eq "slice"} {
    set prefix ""
    set table $::slice_classes
  } else {
    set prefix ""
    set table $::top_classes
  }
  foreach {name from to} $table {
    if {[regexp $from $start] && [regexp $to $end]} {
      return $prefix$name
    }
  }
  return "$prefix[module_of $start]->[module_of $end]"
}

