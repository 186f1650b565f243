# The match unit's gate taken out, leaving its tree undriven
odb::dbInst_destroy [[ord::get_db_block] findInst u_match.u_gate.u_icg]
