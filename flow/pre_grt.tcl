# GLOBAL ROUTE LAYER ADJUSTMENTS
# Run 014's first detailed-routing pass left 24,149 of the 44,523 violations
# that its report lists on M2 and 11,351 on M3, mostly end-of-line keep-out,
# shorts and rechecks around cell pins, while global routing used only 26%
# of the resources. Less of M2 and M3 is offered to the global router here,
# so that through-routes move up and the lower layers stay free for pin
# access. The platform's default is 0.25 on every layer. Set at global
# routing only, so placement is unchanged.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
