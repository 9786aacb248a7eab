# expect: utilization
# Holds the floorplan to 60%, not the 53% that it was sized for.
set target_utilization 0.60
