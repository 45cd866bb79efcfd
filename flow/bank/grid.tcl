# OUTLINE
# The height is a multiple of 2.16 um, so that the macros, flush with the
# north edge, keep their M4 pins on the M4 tracks and the rows fill the core.
# At the RTL freeze the bank held 5,617.9 um2 of memories and 2,460 um2 of
# cells and taps (bank-s9), which fill 54% of a 118.8 x 126.9 um core.
set bank_width 118.8
set bank_height 127.44
set macro_halo 2.0

# The core keeps one row from the south and north edges, because pdngen
# drops the vias of a rail on the die edge, and such a rail would also stick
# out of the bank. The macros still reach the north edge of the die.
set core_bottom 0.27
set core_top [expr {$bank_height - 0.27}]

# M5 STRAPS
# The offset keeps every pair clear of the macro edges, which lie at
# 0, 0.52 and 2.18 um modulo the pitch, so each pair lands its vias.
# At a pitch of 5.4 um a clock buffer between the macros dropped 0.93%
# against the bank's 0.8% (bank-s7), with the M2 to M5 vias every 5.4 um
# along its rails, so the pitch is halved. M5 was 14% used there.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 1.0

# M6 BANDS
# Six equal bands over the macros, with a third of the M6 tracks, stay
# free for the top. The bank's own horizontal traffic is in its south
# part, which keeps all of its M6 tracks. A band of n track pitches leaves
# only n - 1 tracks clear of the blockages at its edges by half a wire, so
# each band gets two pitches beyond its share (bank-s13 left 650 of 1,991).
set band_count 6
set band_period 14.0
set band_first [expr {$bank_height - 84.0}]
set m6_tracks [expr {int(($bank_height - 0.016) / 0.064) + 1}]
set band_height [expr {0.064 * (ceil($m6_tracks / 3.0 / $band_count) + 2)}]

# M6 STRAPS
# One pair just above each band, and the same pitch below the bands. The
# upper part of each gap, with the middle of the west edge, stays free for
# the clock pin and signals. The straps are the widest M6 allows, since
# they are sparse.
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch $band_period
set m6_offset [expr {fmod($band_first + $band_height + 0.6 - $core_bottom, $m6_pitch)}]

# The logic below the lowest pair would otherwise hang 14 um from its only
# M6 strap, and the first routed bank dropped 1.25% there against the 0.8%
# that the bank is given. One more pair halfway down feeds it from both
# sides.
set m6_south_offset [expr {$m6_offset / 2 - $m6_width - $m6_spacing / 2}]
