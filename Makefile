# Lichen-DSEQ build. The tool-specific targets (synthesis, layout,
# simulation, equivalence) live in tools/tools.mk.

include tools/tools.mk

SIGNOFF_CONFIG = signoff/lichen_dseq.toml

.PHONY: all model signoff signoff_early signoff_function views

all: place

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model

# the lock, the design rules and the bench on the RTL
signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# constraints and taps on the placed design
signoff_early: place
	signoff run $(SIGNOFF_CONFIG) --early build/layout/placed.def

# macro Liberty without power tables, for power and IR at the specification's macro loads
MACRO_VIEWS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,build/views/$(macro).lib)

views: $(MACRO_VIEWS)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p build/views
	python3 scripts/macro_liberty.py $< $@
