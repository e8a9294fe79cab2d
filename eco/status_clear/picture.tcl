# Picture of the status clear ECO's cells

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros without wires, the ECO's cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco* $name] || [lsearch -exact $::env(ECO_REGISTERS) $name] >= 0} {
    gui::highlight_inst $name 0
    incr count
  }
}
puts "Highlighted $count cells"

# Save the strip's west half, where the changed logic lies
file delete -force $::env(IMAGE_FILE)
save_image -area $::env(IMAGE_AREA) -width 1200 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "No picture written to $::env(IMAGE_FILE)"
}
puts "Wrote $::env(IMAGE_FILE)"
