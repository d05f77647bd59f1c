# Alkaid-ROB layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x34.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)
file delete -force $::env(IMAGE_FILE)

if {![info exists ::env(IMAGE_ROUTED)]} {
  # Show cells, macros, pins and the M9 straps
  set options {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  lappend options -display_option {"Nets/Signal" false}
  save_image -width 1000 {*}$options $::env(IMAGE_FILE)
} else {
  # Require the GUI
  # Colours, highlights and the selection live in the display controls, which exist only in the GUI
  # (openroad -gui, offscreen).
  if {![gui::enabled]} {
    error "layout picture: the routed picture must be drawn with openroad -gui"
  }
  set block [ord::get_db_block]

  # Hide the wiring but the M9 straps
  # The straps are drawn at their full 1.6 um in a pale colour, so that the clock trunks read over them.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Layers/M9" color "#7888a8"
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false

  # Highlight the clock trunks in red
  # A trunk is a clock net that reaches no flip-flop, latch or macro clock pin, as in the yield rules.
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] && $pin eq "CLK"} {
        set leaf 1
      } elseif {[$master isBlock] && [string match *clk $pin]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      gui::highlight_net [$net getName] 4
      incr trunks
    }
  }
  puts "layout picture: $trunks clock trunks highlighted"

  # Outline the SRAMs
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::selection_add_inst [$inst getName]
      incr macros
    }
  }
  puts "layout picture: $macros SRAMs outlined"

  # Highlight the spare cells
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 2
      incr spares
    }
  }
  puts "layout picture: $spares spare cells highlighted"
  if {$trunks == 0 || $macros == 0 || $spares == 0} {
    error "layout picture: found $trunks clock trunks, $macros SRAMs and $spares spare cells"
  }

  # Draw the whole die
  # Without an area the offscreen GUI has no view to draw.
  set die [$block getDieArea]
  set microns [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $microns}}]
  save_image -area $area -width 1000 $::env(IMAGE_FILE)
}
if {![file exists $::env(IMAGE_FILE)]} {
  error "layout picture: $::env(IMAGE_FILE) was not written"
}
