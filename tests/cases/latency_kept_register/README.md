# latency_kept_register

Written for this project as a bad input of `scripts/latency_check.py`: the
partition netlist of `latency_extra_stage` with a kept module
(`dog_prefix_adder$dog_stripe.u_kept`) that holds a register. The check passes
kept modules as logic, so it must fail on one that is not combinational. The
top netlist is `latency_extra_stage/dog_top.v`.
