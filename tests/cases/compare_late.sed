# Emulates a clock gate enable one clk edge late: the trellis branch unit's bias gate loses start
# and opens only once the walk is under way, so the walk's first step is lost and every burst's
# bias terms are wrong.
s/^    \.enable(start || !done),$/    .enable(!done),/
