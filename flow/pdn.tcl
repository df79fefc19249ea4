# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# each M5 strap crossing a rail takes a via stack through M3 and M4, so the straps stand 5.4 um apart to leave those layers to signals
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# signals barely use M7, so its straps stand 4 um apart and carry much of the current along the strip's height
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 4.0 -offset 3.0
# M8 stops at 2 um (MAXWIDTH), and straps that wide need 1 um of spacing
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
# four 2 um straps under each bump column of each rail, 17 um across, since the kit allows no M9 wider than 2 um
# (M9.W.5) and pdngen drops a strap closer than about 3 um to another; VDD columns stand at x = 25 + 50k um and
# VSS columns 25 um east of them
foreach net {VDD VSS} column {23.92 48.92} {
    foreach finger {-7.5 -2.5 2.5 7.5} {
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset [expr {$column + $finger}] -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 runs parallel to M8, so the M7 straps carry the vias from M6 up to the mesh
# the default via arrays break the V6 and V7 spacing rules and, on M8 to M9, the layout's wire rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 bars across the whole macro and a register file draws 6 mW, so every macro has a dense
# M5 to M7 grid of its own up to the M8 mesh; the M5 straps keep 0.45 um or more from the macro edges, where the pins are
# pdngen draws a macro's M7 strap on to the far edge of the M8 strap it ends in, unless a core M7 strap of the other net
# starts within that reach; it then stops at the macro edge with a row of V7 cuts in the sliver left (28 nm at the north
# edge of u_snapshot.u_ram0, V7.AUX.1), so the halo above and below each macro is wider than an M8 strap
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 2.2 1.0 2.2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.9
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.078
