# A detailed route that stalls leaves its wires, and a second call with time to start over goes on
# from them.
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 -droute_time_limit 900
