# floorplan and scan targets on the placed layout
# Include after flow/flow.mk. The check reads the DEF of detailed placement, whose cells are legal, the
# floorplan's DEF for the starting utilization, and the chain list of the stitching step.
FLOORPLAN_DEF ?= $(FLOW_DIR)/3_3_place.def
FLOORPLAN_CHECK_DIR ?= build/floorplan-check
FLOORPLAN_SETTINGS ?= reva
FLOORPLAN_CHECK = python3 scripts/check_floorplan --settings $(FLOORPLAN_SETTINGS) --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
                  --chains $(FLOW_DIR)/scan_chains.txt --flow flow $(foreach lef,$(LEFS),--lef $(lef))

.PHONY: floorplan-check floorplan-check-bad

floorplan-check: $(FLOORPLAN_DEF:.def=.odb) scripts/check_floorplan
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DEF)

# One copy of the DEF has a data macro of way 0 turned to MX, another an s_axi_ pin moved to the east edge.
# Each passes only if the check fails on it and names that fault.
FLOORPLAN_TURNED_MACRO = u_data_way0/u_data_half0/u_macro
FLOORPLAN_MOVED_PORT = s_axi_awid[0]

floorplan-check-bad: $(FLOORPLAN_DEF:.def=.odb) scripts/check_floorplan tests/cases/damage_floorplan.py
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	python3 tests/cases/damage_floorplan.py $(FLOORPLAN_DEF) $(FLOORPLAN_CHECK_DIR)/turned.def --turn $(FLOORPLAN_TURNED_MACRO)
	@$(FLOORPLAN_CHECK) $(FLOORPLAN_CHECK_DIR)/turned.def > $(FLOORPLAN_CHECK_DIR)/turned.log; status=$$?; \
	    grep -F 'FAIL $(FLOORPLAN_TURNED_MACRO) ' $(FLOORPLAN_CHECK_DIR)/turned.log; \
	    if [ $$status -ne 1 ] || ! grep -qF 'FAIL $(FLOORPLAN_TURNED_MACRO) is placed FS, not N' $(FLOORPLAN_CHECK_DIR)/turned.log; then \
	        echo "floorplan-check-bad: the turned macro was not reported, see $(FLOORPLAN_CHECK_DIR)/turned.log"; exit 1; fi
	python3 tests/cases/damage_floorplan.py $(FLOORPLAN_DEF) $(FLOORPLAN_CHECK_DIR)/moved.def --move '$(FLOORPLAN_MOVED_PORT)'
	@$(FLOORPLAN_CHECK) $(FLOORPLAN_CHECK_DIR)/moved.def > $(FLOORPLAN_CHECK_DIR)/moved.log; status=$$?; \
	    grep -F 'FAIL port $(FLOORPLAN_MOVED_PORT) ' $(FLOORPLAN_CHECK_DIR)/moved.log; \
	    if [ $$status -ne 1 ] || ! grep -qF 'FAIL port $(FLOORPLAN_MOVED_PORT) lies on the east, not on the north edge' $(FLOORPLAN_CHECK_DIR)/moved.log; then \
	        echo "floorplan-check-bad: the moved pin was not reported, see $(FLOORPLAN_CHECK_DIR)/moved.log"; exit 1; fi
	@echo "floorplan-check-bad: both faults were found"

# layers of the GDS that belong to the chip
# The block draws nothing on TopMetal2. A copy of the GDS with one TopMetal2 square added must fail.
GDS_LAYERS_CHECK = $(PYTHON_EXE) scripts/check_gds_layers --top $(DESIGN_TOP)

.PHONY: gds-layers-check gds-layers-check-bad

gds-layers-check: $(FLOW_DIR)/6_final.gds scripts/check_gds_layers
	$(GDS_LAYERS_CHECK) $(FLOW_DIR)/6_final.gds

gds-layers-check-bad: $(FLOW_DIR)/6_final.gds scripts/check_gds_layers tests/cases/add_topmetal2.py
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	$(PYTHON_EXE) tests/cases/add_topmetal2.py $(FLOW_DIR)/6_final.gds $(FLOORPLAN_CHECK_DIR)/topmetal2.gds --top $(DESIGN_TOP)
	@$(GDS_LAYERS_CHECK) $(FLOORPLAN_CHECK_DIR)/topmetal2.gds > $(FLOORPLAN_CHECK_DIR)/topmetal2.log; status=$$?; \
	    cat $(FLOORPLAN_CHECK_DIR)/topmetal2.log; \
	    if [ $$status -ne 1 ] || ! grep -q 'TopMetal2 134/22: 1 shapes' $(FLOORPLAN_CHECK_DIR)/topmetal2.log; then \
	        echo "gds-layers-check-bad: the TopMetal2 square was not reported"; exit 1; fi
	@echo "gds-layers-check-bad: the TopMetal2 square was found"

# lock-check slack that rev B needs for its spare-cell logic, from the flow's final report
# A copy of the report with 1.9 ns must fail.
LOCK_SUMMARY = $(REPORTS_DIR)/6_final_summary.txt

.PHONY: lock-margin-check lock-margin-check-bad

lock-margin-check: $(FLOW_DIR)/6_final.odb scripts/check_lock_margin
	python3 scripts/check_lock_margin $(LOCK_SUMMARY)

lock-margin-check-bad: $(FLOW_DIR)/6_final.odb scripts/check_lock_margin tests/cases/cut_lock_margin.py
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	python3 tests/cases/cut_lock_margin.py $(LOCK_SUMMARY) $(FLOORPLAN_CHECK_DIR)/lock_summary.txt
	@python3 scripts/check_lock_margin $(FLOORPLAN_CHECK_DIR)/lock_summary.txt > $(FLOORPLAN_CHECK_DIR)/lock_margin.log; status=$$?; \
	    cat $(FLOORPLAN_CHECK_DIR)/lock_margin.log; \
	    if [ $$status -ne 1 ] || ! grep -q 'LOCK MARGIN FAIL' $(FLOORPLAN_CHECK_DIR)/lock_margin.log; then \
	        echo "lock-margin-check-bad: the short lock check was not reported"; exit 1; fi
	@echo "lock-margin-check-bad: the short lock check was found"
