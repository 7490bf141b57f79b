# PNG of a layout, in openroad with QT_QPA_PLATFORM=offscreen
#
# openroad passes no arguments to a script, so the inputs come from the
# environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT, PICTURE_WIDTH (pixels,
# default 800) and PICTURE_VIEW, which is "layout" (cells and signal wires),
# "placement" (cells alone), "spares" (cells, with the spare cells
# highlighted) or "congestion" (cells, with the markers of the global
# router's congestion report PICTURE_MARKERS).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts stderr "layout_picture: cannot run: $name is not set"
  exit 2
}

proc readable {path} {
  if {![file readable $path]} {
    puts stderr "layout_picture: cannot run: $path is missing"
    exit 2
  }
  return $path
}

set view [setting PICTURE_VIEW layout]
set out [setting PICTURE_OUT]
set width [setting PICTURE_WIDTH 800]
if {$view ni {layout placement spares congestion}} {
  puts stderr "layout_picture: cannot run: PICTURE_VIEW is $view"
  exit 2
}
if {$view eq "congestion"} {
  set markers [readable [setting PICTURE_MARKERS]]
}

foreach lef [setting PICTURE_LEFS] {
  read_lef [readable $lef]
}
read_def [readable [setting PICTURE_DEF]]
file delete $out

# Display controls work only inside the window, so the drawing is handed to it.
proc draw {view width out} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$view eq "layout"} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
  }
  if {$view eq "spares"} {
    set count [select -type Inst -name spare_* -highlight 0]
    puts "layout_picture: $count spare cells highlighted"
  }
  if {$view eq "congestion"} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::markers]
    puts "layout_picture: [$category getMarkerCount] congestion markers"
    gui::select_marker_category $category
  }
  gui::fit
  save_image -width $width $out
}
gui::show [list draw $view $width $out] false

if {![file exists $out]} {
  puts stderr "layout_picture: $out was not written"
  exit 1
}
puts "layout_picture: $view of [file tail [setting PICTURE_DEF]] in $out"
