# LAYERS
# The slices and the TSV keep-out block M1-M5, so the channels to the TSV pins and every
# net that crosses a slice run on M6 and M7. Those layers hold no cell pins there, and the
# cut at the field's east edge needs all of M6 (DR-17), so they keep no reserve; the layers
# below keep a quarter for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
