set libs [list /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[glob /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]]
foreach l $libs { read_liberty $l }
read_db /work/main/build/flow/results/ihp-sg13g2/maesteg_frm/base/6_final.odb
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc /work/main/constraints/maesteg_frm.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
