# Repairs at and after global routing buffer no net only because neighbours
# could throw it (nets into or over the lanes, resets): no limit of the
# specification asks for those edges, and sign-off has no crosstalk analysis.
# Slew, load, fanout and timing are still repaired. The setting is kept in
# the database, so the ECO stage follows it too.
set_signoff_parts -noise_cures 0
