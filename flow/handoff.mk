# ============================================================================
# handoff.mk
# Hand-off views of every revision and level
# ============================================================================

# Included after flow.mk and revb.mk to reve.mk. Each revision and level gets
# its own folder under build/handoff, and the target fails if any view is
# missing.
HANDOFF_DIR     ?= $(GUSTO_ROOT)/build/handoff
HANDOFF_CORNERS := ss:WC tt:TC ff:BC
HANDOFF_SDCS    := func_ss.sdc func_tt.sdc func_ff.sdc shift_ss.sdc shift_tt.sdc shift_ff.sdc
STA             ?= sta

.PHONY: handoff handoff-A-gusto_engine handoff-A-gusto_dpi handoff-B-gusto_engine handoff-B-gusto_dpi handoff-C-gusto_dpi
.PHONY: handoff-D-gusto_engine handoff-D-gusto_dpi handoff-E-gusto_engine handoff-E-gusto_dpi handoff-keepout-test
.PHONY: handoff-sdc-test

# Copies of what the flow writes, SPEF of every corner, and for the top its
# own abstract and Liberty. The abstract is opened over the keep-outs and
# then checked. A copy that fails is reported with the other missing views
# at the end. $(1) revision, $(2) level, $(3) results folder, $(4) ORFS
# call, $(5) 1 where the level's Liberty and LEF are written here, $(6) the
# engine views and database that the top is built with, $(7) the folder of
# the functional constraints where it is not the level's own.
#
# The flow's SDCs source /opt/signoff/sdc.tcl and tie the port budgets to
# a register clock pin inside the level, so they are not handed off. Each
# mode is written again at each corner with that pin's late and early clock
# arrivals as numbers, and each file is then read alone with the netlist.
define handoff_level
handoff-$(1)-$(2):
	rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	-cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	-cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	-if [ $(5) = 0 ]; then \
	  cp $(3)/$(2).lef $(3)/$(2)_ss.lib $(3)/$(2)_tt.lib $(3)/$(2)_ff.lib $(HANDOFF_DIR)/$(1)/$(2)/; \
	fi
	status=0; \
	if [ -f $(3)/6_final.odb ]; then \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(4) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$$${corner%:*} \
	      CORNER=$$$${corner#*:} HANDOFF_CORNER=$$$${corner%:*} HANDOFF_MODEL=$(5) \
	      HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2) \
	      $(if $(6),ADDITIONAL_LIBS=$(6)/gusto_engine_$$$${corner%:*}.lib HANDOFF_ENGINE_ODB=$(6)/6_final.odb) run || status=1; \
	    for mode in func shift; do \
	      sdc=$(GUSTO_ROOT)/flow/$(2)/shift.sdc; \
	      [ $$$$mode = shift ] || sdc=$(if $(7),$(7),$(GUSTO_ROOT)/flow/$(2))/func.sdc; \
	      $(4) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$${mode}_$$$${corner%:*} \
	        CORNER=$$$${corner#*:} HANDOFF_CORNER=$$$${corner%:*} HANDOFF_MODE=$$$$mode HANDOFF_SDC=$$$$sdc \
	        HANDOFF_DIR=$(HANDOFF_DIR)/$(1)/$(2) \
	        $(if $(6),ADDITIONAL_LIBS=$(6)/gusto_engine_$$$${corner%:*}.lib) run || status=1; \
	    done; \
	  done; \
	fi; \
	$(4) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_lef_keepout.tcl RUN_LOG_NAME_STEM=handoff_keepout \
	  CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef CHECK_ODB=$(3)/6_final.odb \
	  $(if $(6),CHECK_ENGINE_ODB=$(6)/6_final.odb) run || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  libs=$$$$($(4) CORNER=$$$${corner#*:} $(if $(6),ADDITIONAL_LIBS=$(6)/gusto_engine_$$$${corner%:*}.lib) print-LIB_FILES | \
	    sed -n 's/^LIB_FILES: //p'); \
	  for mode in func shift; do \
	    sdc=$(HANDOFF_DIR)/$(1)/$(2)/$$$${mode}_$$$${corner%:*}.sdc; \
	    [ -s $$$$sdc ] || continue; \
	    CHECK_SDC=$$$$sdc CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v CHECK_DESIGN=$(2) CHECK_LIBS="$$$$libs" \
	      $(STA) -no_init -no_splash -exit $(GUSTO_ROOT)/scripts/check_handoff_sdc.tcl || status=1; \
	  done; \
	done; \
	for view in $(2).gds $(2).lef $(2).v $(HANDOFF_SDCS) \
	            $(2)_ss.lib $(2)_tt.lib $(2)_ff.lib $(2)_ss.spef $(2)_tt.spef $(2)_ff.spef; do \
	  if [ ! -s $(HANDOFF_DIR)/$(1)/$(2)/$$$$view ]; then \
	    echo "handoff: $(1)/$(2)/$$$$view is missing"; status=1; \
	  fi; \
	done; \
	exit $$$$status
endef

$(eval $(call handoff_level,A,gusto_engine,$(ENGINE_REVA),$(ORFS_ENGINE),0,))
$(eval $(call handoff_level,A,gusto_dpi,$(TOP_REVA),$(ORFS_TOP),1,$(ENGINE_REVA)))
$(eval $(call handoff_level,B,gusto_engine,$(ENGINE_REVB),$(ORFS_ENGINE_REVB),0,))
$(eval $(call handoff_level,B,gusto_dpi,$(TOP_REVB),$(ORFS_TOP_REVB),1,$(ENGINE_REVB)))

# Revision C changes only the top, and its engine is revision B's
$(eval $(call handoff_level,C,gusto_dpi,$(TOP_REVC),$(ORFS_TOP_REVC),1,$(ENGINE_REVB)))

# Revision D is built afresh at both levels
$(eval $(call handoff_level,D,gusto_engine,$(ENGINE_REVD),$(ORFS_ENGINE_REVD),0,))
$(eval $(call handoff_level,D,gusto_dpi,$(TOP_REVD),$(ORFS_TOP_REVD),1,$(ENGINE_REVD)))

# Revision E has its own functional constraints at 1.000 ns and keeps the
# shift mode of the others
$(eval $(call handoff_level,E,gusto_engine,$(ENGINE_REVE),$(ORFS_ENGINE_REVE),0,,$(GUSTO_ROOT)/flow/gusto_engine_reve))
$(eval $(call handoff_level,E,gusto_dpi,$(TOP_REVE),$(ORFS_TOP_REVE),1,$(ENGINE_REVE),$(GUSTO_ROOT)/flow/gusto_dpi_reve))

# Every level is tried, so that one run lists all that is missing
handoff:
	status=0; \
	for target in handoff-A-gusto_engine handoff-A-gusto_dpi handoff-B-gusto_engine handoff-B-gusto_dpi handoff-C-gusto_dpi \
	              handoff-D-gusto_engine handoff-D-gusto_dpi handoff-E-gusto_engine handoff-E-gusto_dpi; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Planted faults in revision A's abstracts, once they are handed off
handoff-keepout-test:
	OPENROAD=$(OPENROAD) \
	ENGINE_LEF=$(HANDOFF_DIR)/A/gusto_engine/gusto_engine.lef ENGINE_ODB=$(ENGINE_REVA)/6_final.odb \
	ENGINE_UNCUT_LEF=$(ENGINE_REVA)/gusto_engine.lef \
	TOP_LEF=$(HANDOFF_DIR)/A/gusto_dpi/gusto_dpi.lef TOP_ODB=$(TOP_REVA)/6_final.odb \
	  $(GUSTO_ROOT)/tests/flow/lef_keepout_faults.sh

# Planted faults in revision A's engine constraints, once they are handed
# off
handoff-sdc-test:
	STA=$(STA) CHECK_NETLIST=$(HANDOFF_DIR)/A/gusto_engine/gusto_engine.v CHECK_DESIGN=gusto_engine \
	CHECK_LIBS="$$($(ORFS_ENGINE) CORNER=WC print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	HANDOFF_SDC=$(HANDOFF_DIR)/A/gusto_engine/func_ss.sdc FLOW_SDC=$(GUSTO_ROOT)/flow/gusto_engine/func.sdc \
	  $(GUSTO_ROOT)/tests/flow/handoff_sdc_faults.sh

# Drop-in abstracts
.PHONY: abstract-compare abstract-compare-test

# Revision D replaces revision C's top and revision B's engine. Both pairs
# are compared, so that one run lists every difference.
abstract-compare:
	status=0; \
	$(PYTHON) $(GUSTO_ROOT)/scripts/compare_abstracts.py $(HANDOFF_DIR)/C/gusto_dpi/gusto_dpi.lef \
	  $(HANDOFF_DIR)/D/gusto_dpi/gusto_dpi.lef || status=1; \
	$(PYTHON) $(GUSTO_ROOT)/scripts/compare_abstracts.py $(HANDOFF_DIR)/B/gusto_engine/gusto_engine.lef \
	  $(HANDOFF_DIR)/D/gusto_engine/gusto_engine.lef || status=1; \
	exit $$status

abstract-compare-test:
	PYTHON=$(PYTHON) bash $(GUSTO_ROOT)/tests/flow/compare_abstracts_faults.sh
