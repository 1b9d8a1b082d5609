# releases 1.0 and 1.1 at ten lanes
LANES := 10

# core outline in um, fixed at RTL freeze from 48% of the frozen netlist
FLOORPLAN_CORE := 535.194 133.92
