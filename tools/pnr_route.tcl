# Routing repairs of the layout tool

# Mend the markers that the router left and open rings of wire, then count the faults.
puts "route: [finish_route] markers left"
puts "route: [check_wiring] wiring faults"
