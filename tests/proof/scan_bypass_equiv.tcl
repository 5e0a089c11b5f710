set cell $::env(PROOF_CELL)
set pin $::env(PROOF_PIN)
set net $::env(PROOF_NET)
set value $::env(PROOF_VALUE)

# CELL FUNCTIONS
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
yosys read_liberty -ignore_miss_func $kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
yosys read_liberty $kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
yosys read_liberty $kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz

# DESIGN AND MUTANT
yosys read_verilog -sv rtl/cim_scan_bypass.sv
yosys hierarchy -top cim_scan_bypass
yosys proc
yosys rename cim_scan_bypass gold
yosys copy gold gate

# The pin must still be on the net that the mutant names, or the proof would be of another change.
yosys cd gate
yosys connect -assert -port $cell $pin $net
yosys connect -port $cell $pin "1'$value"
yosys cd ..

# EQUIVALENCE
# Only the ports and the bypass flops are matched, so the proof is of scan_out over every
# input sequence and every start state, by induction over the flops.
yosys setattr -mod -unset top gold gate
yosys flatten
foreach module {gold gate} {
  yosys rename -hide $module/w:* $module/w:*.bypass_q %d
}
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct
yosys equiv_status -assert
