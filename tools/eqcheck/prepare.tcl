lassign $argv folder netlist reference stages libraries wall threads

# Scan outputs are compared by neither design: layout rewires them, and the reference has them removed.
set removed_ports {scan_out}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# INPUTS
# eqcheck refuses inputs in its own folder and paths through links, so they go one folder below.
set inputs [file join $folder in]
file delete -force $inputs
file mkdir $inputs

set text [read_file $netlist]
if {![regexp -indices {module\s+rsu\s*\(([^;]*)\);} $text whole ports]} {
  error "$netlist: no module rsu"
}
set header [string range $text {*}$whole]
foreach port $removed_ports {
  regsub -all "\\m${port}\\M\\s*,\\s*" $header {} header
  regsub -all ",\\s*\\m${port}\\M" $header {} header
  set declaration "output\\s+(\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;"
  if {![regsub -all $declaration $text "wire \\1$port;" text]} {
    error "$netlist: no output $port"
  }
}
set text [string replace $text {*}$whole $header]
write_file [file join $inputs rsu.v] $text

file copy $reference [file join $inputs rsu.ref.v]
file copy $reference.boxes [file join $inputs rsu.ref.v.boxes]
file copy $stages [file join $inputs stages]

# X IN THE REFERENCE
# The netlist must agree whatever an x of the reference holds (golden_x free), the stronger claim.
# Where an x of the reference reaches an output, EQCHECK_GOLDEN_X=dont_care lets any value pass there.
set golden_x [expr {[info exists ::env(EQCHECK_GOLDEN_X)] ? $::env(EQCHECK_GOLDEN_X) : "free"}]
set findings [file rootname $reference].findings
if {[file exists $findings]} {
  foreach line [split [read_file $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      puts "reference finding: $line"
    }
  }
}

# JOB
# With two clocks the control rule must be off, so glitches and crossings are left to the
# crossing check of sign-off.
set names {}
foreach library [split [string trim [read_file $libraries]] \n] {
  lappend names '[file normalize $library]'
}
set job [list \
  "input_paths:" \
  "  - \['in/rsu.ref.v', 'in/rsu.ref.v.boxes'\]" \
  "  - \['in/rsu.v', 'in/rsu.ref.v.boxes'\]" \
  "verilog_design1_top: 'rsu'" \
  "verilog_design2_top: 'rsu'" \
  "liberty_files: \[[join $names {, }]\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['clk', 'reg_clk'\]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: \['in/stages'\]" \
  "threads: $threads" \
  "budget_wall_s: $wall" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]
write_file [file join $folder job.yaml] "[join $job \n]\n"
