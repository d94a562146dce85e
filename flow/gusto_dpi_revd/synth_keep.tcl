# ============================================================================
# synth_keep.tcl
# Spare anchor nets kept through synthesis
# ============================================================================

# The top's spare groups stand beside the drivers of the event merge's
# credit count and the register block's held address, found by net name.
# Neither register carries a keep in the RTL, so without this the nets
# leave synthesis under generated names and spare insertion stops.
select -assert-min 1 gusto_event_merge*/w:credits
select -assert-min 1 gusto_core_regs*/w:access_address
setattr -set keep 1 gusto_event_merge*/w:credits gusto_core_regs*/w:access_address
select -clear
