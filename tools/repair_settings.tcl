# Repair settings of the place-and-route tool

# Give the slack beyond each repair's target back as area and power, because the shard's
# utilization is held to its band with the spare cells in
set_opt_config -spend_slack 1
puts "Repair settings: slack beyond the target goes to area"
