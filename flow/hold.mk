# Hold buffers of the routed design by chain and class

HOLD_STAGE ?= 5_droute

.PHONY: hold-classes

# Each session times SS alone, FF alone, or both together as the repairs
# see them. The last step classes the chains from the three.
hold-classes: $(PNR_DIR)/3_cts.odb $(PNR_DIR)/4_route.odb $(PNR_DIR)/$(HOLD_STAGE).odb flow/hold_classes.tcl flow/corners.tcl
	mkdir -p $(PNR_DIR)/logs
	for stage in 3_cts 4_route; do \
	  HOLD_STEP=names HOLD_STAGE=$$stage $(PNR) flow/hold_classes.tcl \
	    > $(PNR_DIR)/logs/hold_names_$$stage.log 2>&1 || exit 1; \
	done
	for corners in ss ff "ss ff"; do \
	  HOLD_STEP=timing HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNERS="$$corners" $(PNR) flow/hold_classes.tcl \
	    > $(PNR_DIR)/logs/hold_timing_$${corners// /_}.log 2>&1 || exit 1; \
	done
	set -o pipefail; HOLD_STEP=classes HOLD_STAGE=$(HOLD_STAGE) $(PNR) flow/hold_classes.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/hold_classes.log
