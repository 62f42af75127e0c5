# The kit's extra DRC rules and an antenna deck without diode credit, on the
# final GDS of each level. Each takes from 15 minutes (slice) to about an hour
# (top): start them early, with few other runs beside them.

DECKS = $(BUILD)/decks
DECKS_CORES = 4

.PHONY: full-decks full-decks-slice full-decks-top
full-decks: full-decks-slice full-decks-top

full-decks-slice:
	@scripts/full_decks.sh sba_slice $(SLICE_GDS) $(DECKS) $(DECKS_CORES)

full-decks-top:
	@scripts/full_decks.sh sba_top $(TOP_GDS) $(DECKS) $(DECKS_CORES)
