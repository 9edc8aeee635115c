# Parasitics of a routed database as sign-off extracts them: the kit's cut resistances, the platform's rules, and one
# nominal SPEF that each corner scales by its capacitance unit. Run from the project's root with ODB, RCX_RULES and OUT.
read_db $::env(ODB)

# The rules leave the cuts at the technology LEF's values, and sign-off sets the kit's instead (ohms per cut).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/nominal.spef

# CORNERS
# Ground and coupling capacitance take 1.12 at the slow corner and 0.88 at the fast one, and resistance stays nominal.
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $::env(OUT)/nominal.spef > $::env(OUT)/$corner.spef
}
file delete $::env(OUT)/nominal.spef
