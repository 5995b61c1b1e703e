# Unpacked arrays as flops named by element
#
# slang reads every unpacked array as a memory, and the memory passes widen
# an array that is only read at fixed indices into fewer, wider words
# (lap_count[4][0] would come out as lap_count[1][0]). The widened logic is
# kept, and each word is given back its element names, so that the flops
# carry the names that the RTL check pairs them by.

proc memory_shapes {} {
  set shapes [dict create]
  foreach path [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
    if {$path eq ""} {
      continue
    }
    set split [string first "/" $path]
    set module [string range $path 0 [expr {$split - 1}]]
    set cell [string range $path [expr {$split + 1}] end]
    set memory [rtlil::get_param -string $module $cell MEMID]
    dict set shapes [list $module $memory] [list \
      [rtlil::get_param -uint $module $cell WIDTH] \
      [rtlil::get_param -uint $module $cell SIZE] \
      [rtlil::get_param -uint $module $cell OFFSET]]
  }
  return $shapes
}

# Flattened first, so that no module port outranks an element name.
flatten
memory_collect
set elements [memory_shapes]
memory -nomap
set words [memory_shapes]
memory_map

# element names for widened words
dict for {key shape} $words {
  lassign $key module memory
  lassign $shape word_width size offset
  set width [lindex [dict get $elements $key] 0]
  set factor [expr {$word_width / $width}]
  if {$factor == 1} {
    continue
  }
  if {$factor * $width != $word_width} {
    error "memory $memory: word of $word_width bits is no multiple of $width"
  }

  yosys cd $module
  set stem [string range $memory 1 end]
  for {set address $offset} {$address < $offset + $size} {incr address} {
    set hidden "\$memory_word\$$stem\$$address"
    yosys rename "${memory}\[$address\]" $hidden
    set parts {}
    for {set part 0} {$part < $factor} {incr part} {
      set element "${memory}\[[expr {$address * $factor + $part}]\]"
      yosys add -wire $element $width
      rtlil::set_attr -bool $module $element memory_element 1
      set parts [linsert $parts 0 $element]
    }

    set path [string trim [tee -q -s result.string select -list w:$hidden %ci1 t:\$dff %i]]
    if {$path eq "" || [llength [split $path "\n"]] != 1} {
      error "word $address of $memory: no single flop drives it"
    }
    set flop [string range $path [expr {[string first "/" $path] + 1}] end]
    yosys connect -nomap -port $flop Q [join $parts ","]
    yosys connect -nomap -set $hidden [join $parts ","]
  }
  yosys cd ..
}

# The name of a net goes to the wire that drives all of it, or else to the
# wire with the most attributes. Word flops are split into bits, and the
# element wires carry an attribute, so that they win over aliases such as
# lap_vector.
simplemap a:memory_element %ci1 t:\$dff %i
