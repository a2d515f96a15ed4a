yosys -import

# READ
read_verilog -sv -I rtl {*}$::env(KD_RTL)
hierarchy -top kd_top -chparam VARIANT $::env(KD_VARIANT)

# SYNTHESIS
synth_ecp5 -top kd_top -json $::env(KD_JSON)
tee -o $::env(KD_STAT) stat -top kd_top
