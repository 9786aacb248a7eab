# expect: spares
# Takes one flop out of island 3.
odb::dbInst_destroy [$block findInst spare_03_flop_0]
