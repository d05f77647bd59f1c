# Revision 2 layout picture

# Highlight the nets of the change just before the release's picture is saved
# The release's picture script stays as it is, so its save_image is wrapped here.
rename save_image save_release_image
proc save_image {args} {
  set block [ord::get_db_block]
  set changed 0
  set list [open $::env(IMAGE_NETS)]
  foreach line [split [read $list] "\n"] {
    set name [lindex $line 0]
    if {$name eq "" || [$block findNet $name] eq "NULL"} continue
    gui::highlight_net $name 1
    incr changed
  }
  close $list
  puts "layout picture: $changed changed nets highlighted"
  if {$changed == 0} {
    error "layout picture: no net of $::env(IMAGE_NETS) found"
  }
  save_release_image {*}$args
}
source [file join [file dirname [info script]] .. flow layout_image.tcl]
