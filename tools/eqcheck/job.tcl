set options [dict create --top "" --clocks clk --resets "" --reset_cycles 8 --libs "" --constants "" \
  --findings "" --wall 1800 --threads 4]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "job.tcl: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set top [dict get $options --top]
set clocks [dict get $options --clocks]

proc quoted {words} {
  set items {}
  foreach word $words {
    lappend items '$word'
  }
  return "\[[join $items {, }]\]"
}

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted [dict get $options --libs]]"
puts "mode: replace"

# Where the RTL leaves a value open (a read past the end of an array), the
# netlist may take any value there, so the reference's x is a don't-care.
set golden_x free
set findings [dict get $options --findings]
if {$findings ne ""} {
  set file [open $findings]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $file
}
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"

# The pulse guards are off with a second clock, so glitches and crossings go
# unchecked at the top.
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}

proc pairs {key words} {
  set items {}
  foreach {port value} $words {
    lappend items "$port: $value"
  }
  if {[llength $items] > 0} {
    puts "$key: {[join $items {, }]}"
  }
}

# The reset is held long enough to pass the synchronizers and the registered
# copies that the slices take.
pairs reset [dict get $options --resets]
puts "reset_cycles: [dict get $options --reset_cycles]"
pairs constants [dict get $options --constants]

puts "hints: \['in/stages'\]"
puts "threads: [dict get $options --threads]"
puts "budget_wall_s: [dict get $options --wall]"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
