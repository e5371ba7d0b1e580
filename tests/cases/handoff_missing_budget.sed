# target: sch_shard func SS
# Drop the late budget of one shard input
/^set_input_delay .* -max .*\[get_ports {req_valid}\]$/d
