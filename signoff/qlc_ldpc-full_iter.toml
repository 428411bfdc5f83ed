# ============================================================================
# qlc_ldpc-full_iter.toml : sign-off of the CTRL.FULL_ITER metal change
# ============================================================================

include = "signoff/qlc_ldpc-change.toml"

# ----------------------------------------------------------------------------
# Crossings of the spare cells
# ----------------------------------------------------------------------------

# Bit 7 of the held configuration word stands on a spare flop of the change,
# which keeps its island name. On the release 2.1 base the change script
# gives the APB group this island, the nearest to u_regs.irq_enable once the
# core group has taken the nearer one.
[[crossing]]
scheme = "qualified"
from   = ["spare_r431_c3393_sdfh_1"]
reason = "bit 7 of the held configuration word (CTRL.FULL_ITER): held by the APB side from its request until the acknowledge returns, and captured in the core under the synchronised request"

# ----------------------------------------------------------------------------
# Registers on spare flops
# ----------------------------------------------------------------------------

# The four registers of the change stand on spare flops, which keep their
# island names in the layout, so the comparison with the RTL cannot pair
# them by name. The equivalence check proves them against the patched RTL's
# synthesis, and the logic that they feed rests on the random runs.
[[retimed]]
registers = ["u_regs.full_iter", "u_regs.cfg_word[7]", "u_regs.full_iter_core", "u_control.full_run"]
reason    = "CTRL.FULL_ITER's registers stand on spare flops under their island names (spare_r431_c3393_sdfh_0 and _1, spare_r478_c3797_sdfh_0, spare_r431_c4201_sdfh_0), which a change in the metal cannot rename; the equivalence check with the patched synthesis pairs and proves them"
