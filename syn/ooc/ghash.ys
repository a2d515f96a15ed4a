read_verilog -Irtl rtl/kd_ghash.v rtl/kd_ghash_clmul.v rtl/kd_ghash_pfumx.v
synth_ecp5 -top kd_ghash -json build/ghash/kd_ghash.json
tee -o build/ghash/synth_stat.txt stat
