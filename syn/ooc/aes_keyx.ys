read_verilog -sv -I rtl rtl/kd_aes_keyx.v
chparam -set VARIANT 1 kd_aes_keyx
scratchpad -set abc9.D 8000
synth_ecp5 -top kd_aes_keyx -json build/aes/ooc/keyx.json
tee -o build/aes/ooc/keyx.stat stat
