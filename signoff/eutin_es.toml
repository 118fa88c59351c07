# Release 3.1 at the 1.0 GHz speed grade of the requirements
include = ["signoff/eutin_es.limits.toml", "signoff/eutin_es.common.toml"]

# clk_sys at 1.000 ns in every mode: the constraints read its period from CLK_SYS_PS
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]
vars = { CLK_SYS_PS = "1000" }

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]
vars = { CLK_SYS_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_SYS_PS = "1000" }

# the power workload, with clk_sys at the period of this grade
[power]
workload = "test=workload,seed=1"

# release 3.0 power target at 1.0 GHz, as in release 2.0: logic power at the workload, the macros'
# added power aside
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.0

