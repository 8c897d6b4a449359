#==============================================================================
# spm_top.toml  Scratchpad block sign-off
#==============================================================================
include = "signoff/spm_top.limits.toml"
design  = "designs/spm_top.json"

name    = "spm_top-${variant}"

# The flow variant that synthesis ran in, and the one that ran to final
# (base and base_baseline unless -D variant=... -D final=... is given)
[vars]
variant = "base"
final   = "base_baseline"

[files]
synth = "build/spm_top/results/ihp-sg13g2/spm_top/${variant}/1_2_yosys.v"
odb   = "build/spm_top/results/ihp-sg13g2/spm_top/${final}/6_final.odb"
gds   = "build/spm_top/results/ihp-sg13g2/spm_top/${final}/6_final.gds"

# Power is taken from the bench's run with every clock steady at its
# signed-off period (the port clock's comes from sign-off's own +period_ns)
[power]
workload = "seed=2,bank_period_ns=10,slow_period_ns=12"

[[mode]]
name = "func"
sdc  = ["tests/cases/scratchpad/sdc/func.sdc"]

[[mode]]
name = "slow"
sdc  = ["tests/cases/scratchpad/sdc/slow.sdc"]

# A kit macro needs its name, and for the workload its models as the kit
# installs them. Sign-off mends the capacitance limit of the platform's
# timing views itself.
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# A release of a block of over 10,000 cells leaves out the kit's extra
# rules, and every run here does the same. On the r120c layout two of them
# ran flat on one thread for over 90 minutes without ending.
[decks]
extra_rules = false
