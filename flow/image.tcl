# Layout picture
read_db $::env(IMAGE_ODB)

# Show cells, macros, blockages and pins, without the power grid
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Shape Types/Routing/*" false
  "Instances/Physical/*" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(IMAGE_FILE)
