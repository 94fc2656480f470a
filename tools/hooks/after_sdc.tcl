# Repairs and reports aim at what sign-off will read after extraction. The port
# delays are fixed budgets, not shares of the period, so they do not grow.
set_signoff_aim -ports 0

# Registers are never copied, so that sign-off pairs them with the source.
set_opt_config -copy_registers off
