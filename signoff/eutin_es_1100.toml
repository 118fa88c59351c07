# Release 3.1 at the 1.1 GHz speed grade, on the same layout
include = ["signoff/eutin_es_1100.limits.toml", "signoff/eutin_es.common.toml"]

# clk_sys at 0.909 ns in every mode: the constraints read its period from CLK_SYS_PS
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]
vars = { CLK_SYS_PS = "909" }

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]
vars = { CLK_SYS_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_SYS_PS = "909" }

# the power workload, with clk_sys at the period of this grade
[power]
workload = "test=workload,seed=1 +period_ns=0.909"

# release 3.0 power target at 1.1 GHz: logic power at the workload, the macros' added power aside,
# 20.9 mW, the same energy a cycle as 19.0 mW at 1.0 GHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.9

