# ---------------------------------------------------------------------------
# layout_picture.tcl       Small layout picture for the README
# ---------------------------------------------------------------------------

# Banks, logic and the outline only: wires, straps, vias, taps and fill
# are left out, so that the banks and the placed logic stand apart. Signal
# pins are far smaller than a pixel at this scale, so the script also
# writes ImageMagick draw primitives ($PICTURE_PNG.draw) that mark each one
# on its edge, coloured by interface; make picture draws them.
read_db $::env(PICTURE_ODB)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set margin 4.0
set scale  0.25 ;# um per pixel
set x0 [expr {[$die xMin] / double($dbu) - $margin}]
set y0 [expr {[$die yMin] / double($dbu) - $margin}]
set x1 [expr {[$die xMax] / double($dbu) + $margin}]
set y1 [expr {[$die yMax] / double($dbu) + $margin}]

set hidden {}
foreach option {Layers/M1 Layers/V1 Layers/M2 Layers/V2 Layers/M3 Layers/V3 Layers/V4 Layers/V5 Layers/V6
                Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Nets/Scan Instances/Physical/*} {
    lappend hidden -display_option [list $option false]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $scale {*}$hidden $::env(PICTURE_PNG)

# Interface colours, by port prefix
set colours {
    core  "#ff4040"  reg   "#ffa000"  desc  "#40c0ff"  ref   "#4080ff"
    src   "#40ffa0"  res   "#ff40ff"  scan  "#ffffff"
}
set draw [open $::env(PICTURE_PNG).draw w]
set marked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set prefix [lindex [split [$bterm getName] _] 0]
    if {![dict exists $colours $prefix]} { error "pin [$bterm getName]: no colour for prefix $prefix" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set px [expr {round(($cx - $x0) / $scale)}]
            set py [expr {round(($y1 - $cy) / $scale)}]
            # A mark 3 pixels wide, 12 deep, reaching out across the edge
            if {$cx - [$die xMin] / double($dbu) < 1.0 || [$die xMax] / double($dbu) - $cx < 1.0} {
                set box_px [list [expr {$px - 6}] [expr {$py - 1}] [expr {$px + 6}] [expr {$py + 1}]]
            } else {
                set box_px [list [expr {$px - 1}] [expr {$py - 6}] [expr {$px + 1}] [expr {$py + 6}]]
            }
            puts $draw [format "fill '%s' rectangle %d,%d %d,%d" [dict get $colours $prefix] {*}$box_px]
            incr marked
        }
    }
}
close $draw
if {$marked == 0} { error "no signal pin was marked" }
puts "picture: $marked pin marks"
