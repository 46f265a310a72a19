# ==============================================================================
# eco_settings.tcl               Slew limits of the top's ECO rounds
# ==============================================================================

# Slew that the ECO allows at a load on the extracted routed top. A net
# over it gets a buffer ahead of all its loads, where its far write M7 run
# ends above the south strip or halfway from its driver to its loads. The
# ECO's reroute raised a pool return from 279.6 to 326.3 ps and a far write
# net from 231.9 to 330.5 ps (run T17), so the limits keep that much under
# the kit's 320 ps.
set eco_slew_limit_ps      240
set eco_slew_far_limit_ps  200
set eco_slew_buffer        BUFx4_ASAP7_75t_L
set eco_slew_setup_ps      30

# The first round's legalization moves neighbouring cells, whose nets the
# incremental global route then takes on new paths. Run T18 raised a pool
# return from under 240 ps to 325.5 ps that way. A second round reads the
# first round's extracted route and buffers what is over this limit, on the
# same global route, so that few cells move.
set eco_slew_second_limit_ps 280
