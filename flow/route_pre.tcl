# Over the SRAM rows M6 is the only horizontal layer left, and the upper
# layers have few pins to reach, so they keep less of their capacity in
# reserve for detailed routing than the lower ones.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
