lassign $argv source target
set ports [lrange $argv 2 end]

set input [open $source]
set whole [read $input]
close $input

# Only the first module, the top, is changed.
set end [string first endmodule $whole]
set text [string range $whole 0 [expr {$end - 1}]]
set rest [string range $whole $end end]

# PORT LIST
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
  puts stderr "strip_ports: no module header in $source"
  exit 1
}
lassign $header first last
set names {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $first $last [join $names ",\n    "]]

# DECLARATIONS
# A removed output stays declared as a wire for the cells that drive it.
foreach port $ports {
  set name [string map {\[ \\\[ \] \\\]} $port]
  set width {(\s+(?:\[[^\]]*\]\s*)?)}
  set wire "\\n\\s*wire$width$name\\s*;"
  set declaration "(\\n\\s*)output$width$name\\s*;"
  if {[regexp $wire $text]} {
    set found [regsub $declaration $text "" text]
  } else {
    set found [regsub $declaration $text "\\1wire\\2$port;" text]
  }
  if {!$found} {
    puts stderr "strip_ports: no output $port in $source"
    exit 1
  }
}

set output [open $target w]
puts -nonewline $output $text$rest
close $output
