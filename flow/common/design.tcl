# Wire values, layers and cell choices for every stage

# wires and layers
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bar what no scan chain serves (DFFHQx4, falling-edge and set-reset flops), latches and new clock gates, as synthesis does.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASR*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_* SDFL*_ASAP7_75t_*}

# Bar the weakest sizes, as synthesis does.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Let hold repair alone take the kit's delay cells, which the bar above leaves out, since one does the work of two or three small buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
