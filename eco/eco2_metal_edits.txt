# ==========================================================================
# eco2_metal_edits.txt : pin moves of the metal-only rehearsal
# ==========================================================================
# Each line names a pin and the pin whose start net it takes, or - to leave
# it open. Every net is read from the start layout before the first move.
# An instance name with * is the nearest free cell that matches it.

# Revision bit 0 from its TIELO to the TIEHI beside it (revision 2 to 3)
eco2_rev_pair_0/H      u_revision.u_bit_0/L
u_revision.u_bit_0/L   -

# TAP AOI21 on the BUSY synchronizer's output, rebuilt from the nearest
# spare AOI21. The old gate keeps its inputs and loses its output.
spare_*_aoi21/Y        _071154_/Y
_071154_/Y             -
spare_*_aoi21/A1       _071154_/A1
spare_*_aoi21/A2       _071154_/A2
spare_*_aoi21/B        _071154_/B
