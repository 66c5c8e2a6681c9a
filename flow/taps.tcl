# The straps run in pairs on a pitch of a sixtieth of the die, so that the chip's taps (taps.toml) fall
# on strap centres: 10% and 30% are 6 and 18 pitches, 47.5% of the die is 28.5 pitches, and the
# partition starts at 24 pitches.
set ::strap_pitch [expr {$::env(CAMOGLI_WIDTH) / 60.0}]
