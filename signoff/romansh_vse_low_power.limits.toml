# Romansh-VSE low-power revision: the limits of every revision, and its power on the workload
include = "signoff/romansh_vse.limits.toml"

# Power is judged in the functional mode at the typical corner, as for every earlier revision
[power]
mode = "func"
corner = "tt_025C_1v80"

# At most 84 mW in all, against 102.2 mW of the ECO revision of release 1.1
[[goal]]
figure = "power_mw"
max = 84

# The logic's share, without the SRAMs' Liberty power and the 5 mW assumed for each: at most
# 34 mW, against about 46 mW of the ECO revision
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34
