# ELBOW CUTS
# Nets across the two cuts at the elbow and the tracks that the supply grid and the macros leave there.
.PHONY: cut-tracks

cut-tracks: $(FLOW_BUILD)/3_3_detail_place.odb flow/cut_tracks.tcl
	$(RUN_STAGE) flow/cut_tracks.tcl > $(FLOW_BUILD)/cut_tracks.log 2>&1 || { tail -20 $(FLOW_BUILD)/cut_tracks.log; exit 1; }
	cat $(FLOW_BUILD)/cut_tracks.txt
