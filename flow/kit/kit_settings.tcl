# IHP SG13G2 views for synthesis, layout and sign-off

set kit ihp-sg13g2
set stdcell_dir libs.ref/sg13g2_stdcell
set sram_dir libs.ref/sg13g2_sram

# Sign-off times the standard cells with the flow platform's Liberty, revision 0.1.3, where the kit's own is
# 0.1.4, and the SRAMs with the kit's. The timing lists (timing_CORNER.txt) follow it, and every stage
# that times or repairs cells reads them, from synthesis to the hand-off models. The two revisions
# differ in tables, pin capacitances and arcs. The kit's own lists (lib_CORNER.txt) stay for the readers
# that only take cell functions, names and areas: equivalence, the hand-off SDC and SPEF checks and the
# unit report.
set signoff_stdcell_dir platforms/ihp-sg13g2/lib

# corner, then the names that the standard-cell and the SRAM Liberty files end in
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# SRAM shapes the wrappers can take: 64-bit single-port and 32-bit two-port, with bit mask and BIST pins
set macro_patterns {
  RM_IHPSG13_1P_*x64_c2_bm_bist
  RM_IHPSG13_2P_*x32_c2_bm_bist
}

# The new SRAM release withdraws this shape although the installed kit still carries it. It stays out of
# every list, so that synthesis finds no view for an instance of it and stops.
set withdrawn_macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# cells that no logic may use
set dont_use {
  sg13g2_IOPad*
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_antennanp
  sg13g2_sighold
  sg13g2_sdfbbp_1
}
