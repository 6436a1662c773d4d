lassign $argv source target module
set pins [lrange $argv 3 end]

set input [open $source]
set text [read $input]
close $input

# Index just past the parenthesis that closes the one at start.
proc closing {text start} {
  set depth 0
  set length [string length $text]
  for {set i $start} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "(" { incr depth }
      ")" {
        incr depth -1
        if {$depth == 0} {
          return [expr {$i + 1}]
        }
      }
    }
  }
  error "strip_box_pins: unbalanced parentheses after $start"
}

# BOX DECLARATION
# The declaration of the box loses the pins from its port list and body.
if {[regexp -indices "module\\s+$module\\s*\\((\[^;\]*)\\)\\s*;" $text whole header]} {
  lassign $header first last
  set names {}
  foreach name [split [string range $text $first $last] ","] {
    if {[string trim $name] ni $pins} {
      lappend names [string trim $name]
    }
  }
  set text [string replace $text $first $last [join $names ", "]]
  foreach pin $pins {
    regsub "\\n\\s*(input|output)\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$pin\\s*;" $text "" text
  }
}

# INSTANCES
# Each instance of the box loses its connections to the pins.
set removed 0
set start 0
while {[regexp -indices -start $start "(^|\\n)\\s*$module\\s+\\S+\\s*\\(" $text match]} {
  set open [expr {[lindex $match 1]}]
  set end [closing $text $open]
  set body [string range $text $open [expr {$end - 1}]]
  foreach pin $pins {
    while {[regexp -indices "\\.$pin\\s*\\(" $body connection]} {
      set from [lindex $connection 0]
      set to [closing $body [lindex $connection 1]]
      # Take the comma before the connection, or the one after it for the first.
      set before [string range $body 0 [expr {$from - 1}]]
      if {[regexp -indices {,\s*$} $before comma]} {
        set from [lindex $comma 0]
      } elseif {[regexp -indices {^\s*,} [string range $body $to end] comma]} {
        set to [expr {$to + [lindex $comma 1] + 1}]
      }
      set body [string replace $body $from [expr {$to - 1}]]
      incr removed
    }
  }
  set text [string replace $text $open [expr {$end - 1}] $body]
  set start [expr {$open + [string length $body]}]
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "strip_box_pins: $removed connections of $module removed from $source"
