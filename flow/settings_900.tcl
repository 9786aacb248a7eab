# 900 MHz grade: the block's layout settings with the grade's functional
# constraints. Scan flops may also take SLVT, where LVT and sizing leave a
# register path short.
dict set mode_sdc func $constraints_dir/func_900.sdc
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R}

# Repair
# Repair with no margin stopped each group at 20 to 30 ps routed, 2 to 3% of
# the period. The grade keeps a margin over the derate and extraction error.
set setup_margin 40
