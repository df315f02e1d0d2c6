# Crozon-CPR ECO fixes

# Let the timer repair setup and hold on the extracted layout where either
# misses
set eco_repair_setup 1
set eco_repair_hold 1

# Put a delay cell in front of single endpoints that hold repair leaves
# Each entry is a load pin and a delay cell.
set eco_delay_cells {}

# Give single cells another master
# Each entry is an instance and its new master.
set eco_resizes {}
