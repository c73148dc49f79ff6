# ECO revision: round-robin bank arbiters, patched onto a copy of the base RTL

BUILD ?= build
ECO_BUILD := $(BUILD)/eco
ECO_PROOF_TASKS := prove_2 prove_3 prove_4 cover_2 cover_3 cover_4
ECO_LANES := 2 3 4

# Read when a recipe runs, after eco-rtl has written the file
ECO_RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))")

.PHONY: eco-rtl eco-lint eco-proof

# The copy of design.json lists the patched files, and its contention and timeout runs read the
# eco revision's cases, whose DUMP_WAIT checks follow the round-robin arbiters.
#
# A hunk that needs fuzz or lands at an offset means the base RTL is not the one the
# patch was written against, so either fails the target. The dry run keeps a failed
# patch from leaving a half-patched copy.
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -d $(ECO_BUILD) -p1 --dry-run --batch --forward --fuzz=0 < eco/rtl.patch > $(ECO_BUILD)/patch.log
	if grep -q 'offset\|fuzz' $(ECO_BUILD)/patch.log; then cat $(ECO_BUILD)/patch.log; exit 1; fi
	patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	python3 -c "import json, os, sys; \
	  design = json.load(open('design.json')); \
	  design['files'] = [os.path.abspath(os.path.join(sys.argv[1], path)) if path.startswith('rtl/') else path for path in design['files']]; \
	  design['bench']['plusargs'] = [run + ' +case_dir=tests/cases/eco/' + run[6:] if os.path.isdir('tests/cases/eco/' + run[6:]) else run for run in design['bench']['plusargs']]; \
	  missing = [path for path in design['files'] if not os.path.isfile(path)]; \
	  sys.exit('eco-rtl: missing ' + ' '.join(missing)) if missing else None; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(ECO_BUILD) $(ECO_BUILD)/design.json

eco-lint: eco-rtl
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL_FILES)"

# Grant assertions of the patched crossbar, as bank-crossbar-proof does for the base
ECO_CROSSBAR_PROOF = read_verilog -sv $(ECO_BUILD)/rtl/dump_crossbar.v $(ECO_BUILD)/rtl/bank_arbiter.v; \
    chparam -set NUM_LANES $(1) dump_crossbar; prep -top dump_crossbar; flatten; async2sync; chformal -lower; \
    sat -tempinduct -prove-asserts -verify -seq 1

# Set up a proof tree in folder $(1) laid out like the repository, with the arbiter from file $(2)
define eco_proof_tree
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/formal
	cp $(2) $(1)/rtl/bank_arbiter.v
	cp eco/arbiter.sby eco/arbiter_check.sv $(1)/formal/

endef

# Every task must end in PASS: an undecided or timed-out task fails the target. A copy
# whose pointer never moves must fail every proof.
eco-proof: eco-rtl
	$(call eco_proof_tree,$(ECO_BUILD)/proof,$(ECO_BUILD)/rtl/bank_arbiter.v)
	cd $(ECO_BUILD)/proof/formal && sby -f -j 2 --prefix ../task arbiter.sby > ../sby.log 2>&1 || true
	grep -h 'summary: engine\|summary: *reached\|DONE' $(ECO_BUILD)/proof/task_*/logfile.txt
	for task in $(ECO_PROOF_TASKS); do \
	    grep -q '^PASS' $(ECO_BUILD)/proof/task_$$task/status || { echo "eco-proof: $$task did not pass"; exit 1; }; \
	done
	for lanes in $(ECO_LANES); do \
	    yosys -q -l $(ECO_BUILD)/proof/crossbar_$$lanes.log -p "$(call ECO_CROSSBAR_PROOF,$$lanes)" || exit 1; \
	    echo "dump_crossbar, $$lanes lanes: grant assertions proved"; \
	done
	sed 's/pointer <= next_pointer;/pointer <= pointer;/' $(ECO_BUILD)/rtl/bank_arbiter.v > $(ECO_BUILD)/bank_arbiter_held.v
	grep -q 'pointer <= pointer;' $(ECO_BUILD)/bank_arbiter_held.v
	$(call eco_proof_tree,$(ECO_BUILD)/mutant_held,$(ECO_BUILD)/bank_arbiter_held.v)
	cd $(ECO_BUILD)/mutant_held/formal && sby -f -j 2 --prefix ../task arbiter.sby prove_2 prove_3 prove_4 > ../sby.log 2>&1 || true
	for lanes in $(ECO_LANES); do \
	    if grep -q '^FAIL' $(ECO_BUILD)/mutant_held/task_prove_$$lanes/status; then \
	        echo "pointer held, $$lanes lanes: proof fails"; \
	    else \
	        echo "pointer held, $$lanes lanes: the proof did not fail"; exit 1; \
	    fi; \
	done
