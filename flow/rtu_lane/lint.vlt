`verilator_config

// the bench packages and macro models are not lane RTL
lint_off -file "tb/*"
