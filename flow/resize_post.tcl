# Resize follow-up

# Connect the supplies of the repair buffers
# repair_design leaves its new buffers without supply connections, and the placed database goes to
# the early sign-off and to the supply check as it is.
global_connect
puts "Resize: supplies connected"
