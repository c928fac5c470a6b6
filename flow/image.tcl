# Layout picture
read_db $::env(IMAGE_ODB)

# Show cells, macros, blockages and pins, without the power grid, and the signal wires of a routed database
set routed [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
set options {}
foreach {control value} [list \
  "Nets/Power" false \
  "Nets/Ground" false \
  "Shape Types/Routing/*" [expr {$routed ? "true" : "false"}] \
  "Instances/Physical/*" false \
  "Misc/Instances/Blockages" true \
  "Misc/Scale bar" true] {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(IMAGE_FILE)
