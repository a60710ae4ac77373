# Layout picture

# Take the DEF and the picture from the environment
foreach name {DEF PICTURE} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: set $name"
    exit 1
  }
}
set def [file normalize $::env(DEF)]
set picture [file normalize $::env(PICTURE)]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
}

# Read the views
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram_256x64.lef]

# Read block abstracts that the DEF places
set channel [open $def]
set text [read $channel]
close $channel
foreach lef [glob -nocomplain [file join [file dirname [file dirname $def]] * *.lef]] {
  set block [file rootname [file tail $lef]]
  if {[regexp "\\s$block\\s" $text]} {
    puts "layout_picture: block $block from $lef"
    read_lef $lef
  }
}
read_def $def

# Draw and save
puts "layout_picture: drawing $def"
set supplies [expr {[info exists ::env(PICTURE_SUPPLIES)] && $::env(PICTURE_SUPPLIES)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
# Fail when the image was not written, since the viewer only warns
file delete -force $picture
save_image -width $width -display_option [list Nets/Power $supplies] -display_option [list Nets/Ground $supplies] $picture
if {![file exists $picture]} {
  puts "layout_picture: no picture written to $picture"
  exit 1
}
puts "layout_picture: wrote $picture"
