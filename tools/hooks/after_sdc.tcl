# Repairs and reports aim at what sign-off will read after extraction. The port
# delays are fixed budgets, not shares of the period, so they do not grow.
# The top's repairs do not buffer against crosstalk, which no limit asks for.
# The first repair at placement then adds 6,515 buffers where it added 10,946
# (runs T38 and T37).
if {$::env(FLOW_DESIGN) eq "jesolo_ec"} {
  set_signoff_aim -ports 0 -coupling 1
} else {
  set_signoff_aim -ports 0
}
