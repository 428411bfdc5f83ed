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
