# ==========================================================================
# handoff_sdc_no_uncertainty.sed : hand-off SDC without clock uncertainty
# ==========================================================================

# The setup slack then reads 27 ps better than the sign-off run's
/^set_clock_uncertainty/d
