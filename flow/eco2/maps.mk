# Spare maps, mask lists and spare pictures of releases 1.1 and 1.2

# The layouts are read, never built here: they are checksummed as inputs
# and are no prerequisites, so that no 1.1 or 1.2 stage runs from here.
MAPS := $(ECO2)/maps
MAPS_LIBERTY := '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*'
MAPS_PYTHON := $(or $(PYTHON_EXE),python3)
MAPS_CORE_NOTE := The core is one macro placed eight times in the cluster (u_core_l0 to u_core_l3, u_core_r0 to u_core_r3), so this map holds for every copy.
MAPS_CLUSTER_NOTE := The spine's sets only. Each core copy carries the sets of the core's own map.

# $(call maps_inputs,FILES): fails on a missing input, then checksums
define maps_inputs
@for file in $(1); do test -f $$file || { echo "FAIL missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),maps)
endef

# $(call spare_map,NAME,DEF,TITLE,NOTE_VARIABLE)
define spare_map
$(MAPS)/$(1).sha256: FORCE
	$$(call maps_inputs,$(2) flow/eco2/spare_map.py)

$(MAPS)/$(1).spares: $(MAPS)/$(1).sha256
	python3 -B flow/eco2/spare_map.py $(2) --liberty $(MAPS_LIBERTY) --title '$(3)' --note "$$($(4))" --out $$@
endef

$(eval $(call spare_map,ncc_core_1_1,$(ECO1)/ncc_core/final.def,ncc_core 1.1,MAPS_CORE_NOTE))
$(eval $(call spare_map,ncc_core_1_2,$(ECO2)/ncc_core/final.def,ncc_core 1.2,MAPS_CORE_NOTE))
$(eval $(call spare_map,ncc_cluster_1_1,$(ECO1)/ncc_cluster/final.def,ncc_cluster 1.1,MAPS_CLUSTER_NOTE))
$(eval $(call spare_map,ncc_cluster_1_2,$(ECO2)/ncc_cluster/final.def,ncc_cluster 1.2,MAPS_CLUSTER_NOTE))

# $(call mask_list,LEVEL): the level's 1.1 and 1.2 GDS compared layer by layer
define mask_list
$(MAPS)/$(1).mask_inputs.sha256: FORCE
	$$(call maps_inputs,$(ECO1)/$(1)/final.gds $(ECO2)/$(1)/final.gds flow/eco2/masks.py)

$(MAPS)/$(1).masks: $(MAPS)/$(1).mask_inputs.sha256
	@mkdir -p $(MAPS)/logs
	$(MAPS_PYTHON) -B flow/eco2/masks.py $(ECO1)/$(1)/final.gds $(ECO2)/$(1)/final.gds --top $(1) --title '$(1), 1.1 to 1.2' \
	    --out $$@ > $(MAPS)/logs/$(1)_masks.log 2>&1 || { grep -E '^FAIL|Error' $(MAPS)/logs/$(1)_masks.log | head -20; exit 1; }
	@tail -2 $$@
endef

$(eval $(call mask_list,ncc_core))
$(eval $(call mask_list,ncc_cluster))

eco2-spare-maps: $(addprefix $(MAPS)/,ncc_core_1_1.spares ncc_core_1_2.spares ncc_cluster_1_1.spares ncc_cluster_1_2.spares)
eco2-masks: $(MAPS)/ncc_core.masks $(MAPS)/ncc_cluster.masks

# The mask list on small layouts: a gate shape moved inside a cell, a cell
# moved and a missing file must fail, an M2 wire moved must list M2 alone,
# and a via added whose pads lie on a pin and a wire must list V1 alone.
MASKS_CASES := $(MAPS)/selftest

eco2-masks-selftest:
	rm -rf $(MASKS_CASES)
	$(MAPS_PYTHON) -B tests/cases/eco2_masks/make_cases.py $(MASKS_CASES)
	checks/expect_failure.sh 'FAIL base layer Gate drawing 7/0 differs: INVx1_ASAP7_75t_R: 2 polygons differ' \
	    $(MAPS_PYTHON) -B flow/eco2/masks.py $(MASKS_CASES)/released.gds $(MASKS_CASES)/gate_moved.gds \
	    --top ncc_core --title 'gate moved' --out $(MASKS_CASES)/gate_moved.masks
	checks/expect_failure.sh 'FAIL base layer Active drawing 11/0 differs: ncc_core: 2 polygons differ;from instances of INVx1_ASAP7_75t_R (1 removed, 1 added)' \
	    $(MAPS_PYTHON) -B flow/eco2/masks.py $(MASKS_CASES)/released.gds $(MASKS_CASES)/cell_moved.gds \
	    --top ncc_core --title 'cell moved' --out $(MASKS_CASES)/cell_moved.masks
	checks/expect_failure.sh 'FAIL mask list of file missing: cannot read $(MASKS_CASES)/missing.gds' \
	    $(MAPS_PYTHON) -B flow/eco2/masks.py $(MASKS_CASES)/released.gds $(MASKS_CASES)/missing.gds \
	    --top ncc_core --title 'file missing' --out $(MASKS_CASES)/missing.masks
	$(MAPS_PYTHON) -B flow/eco2/masks.py $(MASKS_CASES)/released.gds $(MASKS_CASES)/wire_moved.gds \
	    --top ncc_core --title 'wire moved' --out $(MASKS_CASES)/wire_moved.masks > $(MASKS_CASES)/wire_moved.log
	grep -qx 'masks a re-spin needs: M2' $(MASKS_CASES)/wire_moved.masks
	grep -qx 'layers compared 8, differing 1 (1 metal/via, 0 base)' $(MASKS_CASES)/wire_moved.masks
	@echo "selftest: a wire moved on M2 lists M2 alone"
	$(MAPS_PYTHON) -B flow/eco2/masks.py $(MASKS_CASES)/released.gds $(MASKS_CASES)/via_on_pin.gds \
	    --top ncc_core --title 'via on a pin' --out $(MASKS_CASES)/via_on_pin.masks > $(MASKS_CASES)/via_on_pin.log
	grep -qx 'masks a re-spin needs: V1' $(MASKS_CASES)/via_on_pin.masks
	@echo "selftest: a via added on a pin under a wire lists V1 alone"

# The spare map on the 1.0 core, which has no spares, and on the 1.1 core
# with one set's tie cell left out
eco2-spare-map-selftest:
	checks/expect_failure.sh 'FAIL spare map of ncc_core 1.0: no spare set' \
	    python3 -B flow/eco2/spare_map.py $(CORE)/final.def --liberty $(MAPS_LIBERTY) --title 'ncc_core 1.0' --out /dev/null
	@mkdir -p $(MAPS)/spare_selftest
	sed '/^ *- eco1_spare_5_tie /d' $(ECO1)/ncc_core/final.def > $(MAPS)/spare_selftest/no_tie.def
	checks/expect_failure.sh 'FAIL spare map of ncc_core 1.1 without a tie: set eco1_spare_5 has 0 tie cells' \
	    python3 -B flow/eco2/spare_map.py $(MAPS)/spare_selftest/no_tie.def --liberty $(MAPS_LIBERTY) --title 'ncc_core 1.1 without a tie' --out /dev/null
	rm $(MAPS)/spare_selftest/no_tie.def

# Pictures of the spare sets, generated for the run records. Green marks a
# free spare, red a used one and yellow the 1.1 ECO's cells; the other
# standard cells are not drawn.
MAPS_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/pictures/spares.tcl > $(MAPS)/logs/$(1).log 2>&1 \
    || { tail -20 $(MAPS)/logs/$(1).log; exit 1; }
MAPS_ECO1_CELLS := eco1_* u_regs.sat_* u_regs.reset_age*

runs/ncc_core_1_1_spares.png: $(MAPS)/ncc_core_1_1.spares flow/pictures/spares.tcl flow/pictures/palette.py
	@mkdir -p $(MAPS)/logs
	DEF=$(abspath $(ECO1)/ncc_core/final.def) SPARE_MAP=$(abspath $<) PNG=$(abspath $@) TEXT_SIZE=10 \
	    ECO_CELLS='$(MAPS_ECO1_CELLS)' ECO_LABEL='1.1 ECO cells' CAPTION='ncc_core 1.1, final.def' \
	    $(call MAPS_PICTURE,picture_core_1_1)
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

runs/ncc_core_1_2_spares.png: $(MAPS)/ncc_core_1_2.spares flow/pictures/spares.tcl flow/pictures/palette.py
	@mkdir -p $(MAPS)/logs
	DEF=$(abspath $(ECO2)/ncc_core/final.def) SPARE_MAP=$(abspath $<) PNG=$(abspath $@) TEXT_SIZE=10 \
	    ECO_CELLS='$(MAPS_ECO1_CELLS)' ECO_LABEL='1.1 ECO cells' CAPTION='ncc_core 1.2, final.def' \
	    $(call MAPS_PICTURE,picture_core_1_2)
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

# The same, narrowed to the sets with a used spare and 3 um around them
runs/ncc_core_1_2_spares_used.png: $(MAPS)/ncc_core_1_2.spares flow/pictures/spares.tcl flow/pictures/palette.py
	@mkdir -p $(MAPS)/logs
	DEF=$(abspath $(ECO2)/ncc_core/final.def) SPARE_MAP=$(abspath $<) PNG=$(abspath $@) WIDTH=900 TEXT_SIZE=10 ZOOM_USED=3 \
	    ECO_CELLS='$(MAPS_ECO1_CELLS)' ECO_LABEL='1.1 ECO cells' CAPTION='ncc_core 1.2, sets with a used spare' \
	    $(call MAPS_PICTURE,picture_core_1_2_used)
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

runs/ncc_cluster_spine_spares.png: $(MAPS)/ncc_cluster_1_1.spares flow/pictures/spares.tcl flow/pictures/palette.py
	@mkdir -p $(MAPS)/logs
	LEFS=$(abspath $(ECO1)/ncc_core/views/ncc_core.lef) DEF=$(abspath $(ECO1)/ncc_cluster/final.def) SPARE_MAP=$(abspath $<) \
	    PNG=$(abspath $@) WIDTH=600 TEXT_SIZE=10 CAPTION='ncc_cluster 1.1 spine, final.def' \
	    $(call MAPS_PICTURE,picture_spine)
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

picture-core-1-1: runs/ncc_core_1_1_spares.png
picture-core-1-2: runs/ncc_core_1_2_spares.png runs/ncc_core_1_2_spares_used.png
picture-spine-spares: runs/ncc_cluster_spine_spares.png

.PHONY: eco2-spare-maps eco2-masks eco2-masks-selftest eco2-spare-map-selftest picture-core-1-1 picture-core-1-2 picture-spine-spares

