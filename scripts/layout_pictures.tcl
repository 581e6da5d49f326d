# ============================================================================
# layout_pictures.tcl: routed and placement pictures of a database
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out   $::env(PICTURE_DIR)
file mkdir $out

# The area is the die with a margin for the pins, so that mark_cells.py can
# map the layout onto the pixels
set die    [$block getDieArea]
set margin 3.0
set area [list [expr {[$die xMin] / 1000.0 - $margin}] [expr {[$die yMin] / 1000.0 - $margin}] \
               [expr {[$die xMax] / 1000.0 + $margin}] [expr {[$die yMax] / 1000.0 + $margin}]]

# Routed: every signal layer up to M7
save_image -area $area -resolution 0.25 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $out/routed.png

# Placement: macros, keep-out and cells, with the wiring hidden
save_image -area $area -resolution 0.2 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $out/placement.png

# Boxes of the cells to mark, by name pattern
set file [open $out/marked.txt w]
puts $file "area $area"
set marked 0
if {[info exists ::env(PICTURE_MARK)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        puts $file [format "cell %.3f %.3f %.3f %.3f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        incr marked
        break
      }
    }
  }
}
close $file
puts "layout_pictures: $marked cells to mark"
