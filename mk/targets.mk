# Target checks on the final layout

# The checks read what the flow left and build nothing, so they have no
# prerequisites. A missing input fails the check.
LAYOUT_GDS ?= $(GDS)
LAYOUT_DB ?= $(FINAL_DB)
SIGNOFF_OUT ?= build/signoff/tbr
SIGNOFF_CONFIG ?= signoff/tbr.toml
FAULT_DIR := build/targets/fault

CHECK_GDS = $(RUN) $(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(1) --top $(DESIGN) --lyt $(LYT_SOURCE) \
    --cells $(CELL_GDS)
CHECK_IR = $(OPENROAD) -python scripts/check_ir.py --db $(1) --signoff $(2) --config $(SIGNOFF_CONFIG)
CHECK_SLVT = $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) --final $(1)

# Run a check that must fail, with one FAIL line and that line matching the pattern
define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed $(3)"; exit 1; fi
	@grep -E '$(4)' $(2) || { cat $(2); echo "no failure for $(3)"; exit 1; }
	@test "$$(grep -c '^FAIL' $(2))" = 1 || { grep '^FAIL' $(2); echo "more failures than $(3)"; exit 1; }
endef

# Fault scripts, written into the fault folder when used
define plant_m8
import re, sys
import klayout.db as db

lyt, gds = sys.argv[1:]
layer, datatype = re.search(r"'M8 : (\d+)/(\d+)'", open(lyt).read()).groups()
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
corner = top.bbox().p1
top.shapes(layout.layer(int(layer), int(datatype))).insert(db.Box(corner, corner + db.Vector(4000, 4000)))
layout.write(gds)
print(f"{gds}: one M8 shape on {layer}/{datatype} in {top.name}")
endef

define plant_feed
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
x, y = (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2
bpin = odb.dbBPin_create(block.findBTerm("VDD"))
odb.dbBox_create(bpin, block.getTech().findLayer("M5"), x, y, x + 1000, y + 1000)
bpin.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
print(f"{sys.argv[2]}: a VDD pin on M5 in the middle of the die")
endef

define plant_slvt
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE" and master.getName().endswith("_ASAP7_75t_L") and not master.getName().startswith("HB"):
        flavour = database.findMaster(master.getName()[:-1] + "SL")
        if flavour is not None and inst.swapMaster(flavour):
            swapped += 1
odb.write_db(database, sys.argv[2])
print(f"{sys.argv[2]}: {swapped} LVT cells swapped to SLVT")
endef

define plant_hold_slvt
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("HB") and master.getName().endswith("_ASAP7_75t_L"):
        inst.swapMaster(database.findMaster(master.getName()[:-1] + "SL"))
        print(f"{sys.argv[2]}: hold cell {inst.getName()} swapped to SLVT")
        break
odb.write_db(database, sys.argv[2])
endef

check-gds-fault: export PLANT_M8 = $(plant_m8)
check-ir-fault: export PLANT_FEED = $(plant_feed)
check-slvt-fault: export PLANT_SLVT = $(plant_slvt)
check-slvt-fault: export PLANT_HOLD_SLVT = $(plant_hold_slvt)

.PHONY: check-gds check-gds-fault check-ir check-ir-fault check-slvt check-slvt-fault check-targets \
    check-targets-fault

# Layers
check-gds:
	$(call CHECK_GDS,$(LAYOUT_GDS))

check-gds-fault:
	@mkdir -p $(FAULT_DIR)
	cp $(LAYOUT_GDS) $(FAULT_DIR)/m8.gds
	@printf '%s\n' "$$PLANT_M8" > $(FAULT_DIR)/plant_m8.py
	$(RUN) $(KLAYOUT_PYTHON) $(FAULT_DIR)/plant_m8.py $(LYT_SOURCE) $(FAULT_DIR)/m8.gds
	$(call expect_failure,$(call CHECK_GDS,$(FAULT_DIR)/m8.gds),$(FAULT_DIR)/m8.log,an M8 shape,^FAIL M8: 1 shape)
	@echo "check_gds_layers failed on the M8 shape, as it should"

# Feed points and IR drop
check-ir:
	$(call CHECK_IR,$(LAYOUT_DB),$(SIGNOFF_OUT))

FEED_FAULT_RUN = $(call CHECK_IR,$(FAULT_DIR)/feed.odb,$(FAULT_DIR)/signoff)
VOLTAGE_FAULT_RUN = $(call CHECK_IR,$(LAYOUT_DB),$(FAULT_DIR)/signoff)

# The signoff output is copied after the broken database is written, so that
# it stays newer than the database it is checked with.
check-ir-fault:
	@mkdir -p $(FAULT_DIR)
	@printf '%s\n' "$$PLANT_FEED" > $(FAULT_DIR)/plant_feed.py
	$(OPENROAD) -python $(FAULT_DIR)/plant_feed.py $(LAYOUT_DB) $(FAULT_DIR)/feed.odb
	rm -rf $(FAULT_DIR)/signoff
	mkdir -p $(FAULT_DIR)/signoff/ir
	cp $(SIGNOFF_OUT)/report.json $(FAULT_DIR)/signoff/
	cp $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(FAULT_DIR)/signoff/ir/
	$(call expect_failure,$(FEED_FAULT_RUN),$(FAULT_DIR)/feed.log,a VDD pin on M5,^FAIL feed: VDD pin shapes)
	@grep -E 'on M5 at .*: not M7' $(FAULT_DIR)/feed.log || { echo "the M5 pin is not named"; exit 1; }
	echo "garbled line" >> $(FAULT_DIR)/signoff/ir/VSS.voltage.csv
	$(call expect_failure,$(VOLTAGE_FAULT_RUN),$(FAULT_DIR)/voltage.log,a garbled line,^FAIL ir: .*VSS.* unparsed)
	@echo "check_ir failed on the M5 feed pin and on the garbled line, as it should"

# SLVT share and starting utilization
check-slvt:
	$(call CHECK_SLVT,$(LAYOUT_DB))

check-slvt-fault:
	@mkdir -p $(FAULT_DIR)
	@printf '%s\n' "$$PLANT_SLVT" > $(FAULT_DIR)/plant_slvt.py
	$(OPENROAD) -python $(FAULT_DIR)/plant_slvt.py $(LAYOUT_DB) $(FAULT_DIR)/slvt.odb
	$(call expect_failure,$(call CHECK_SLVT,$(FAULT_DIR)/slvt.odb),$(FAULT_DIR)/slvt.log,SLVT,^FAIL cells: SLVT)
	@echo "check_floorplan failed on the SLVT share, as it should"
	@printf '%s\n' "$$PLANT_HOLD_SLVT" > $(FAULT_DIR)/plant_hold_slvt.py
	$(OPENROAD) -python $(FAULT_DIR)/plant_hold_slvt.py $(LAYOUT_DB) $(FAULT_DIR)/hold_slvt.odb
	$(call expect_failure,$(call CHECK_SLVT,$(FAULT_DIR)/hold_slvt.odb),$(FAULT_DIR)/hold_slvt.log,a hold cell on SLVT,^FAIL cells: hold cells)
	@echo "check_floorplan failed on a hold cell on SLVT, as it should"

check-targets: check-gds check-ir check-slvt
check-targets-fault: check-gds-fault check-ir-fault check-slvt-fault
