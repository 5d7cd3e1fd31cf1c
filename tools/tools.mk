# threads of each level, pinned so that its layout repeats exactly; a level's own value wins over one exported by
# the make that called it
threads_vfu_tile := 4
threads_vfu := 8
THREADS := $(or $(threads_$(LEVEL)),4)

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS)
SIM := poppy
EQ := eqcheck

# synthesis of LEVEL into BUILD
define synthesize
$(SYNTH) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/synth.log; exit 1; }
endef

# one stage script of place and route: $(call place_and_route,SCRIPT,LOG)
define place_and_route
$(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# simulation: $(call simulate,FILELIST,TOP,SEED,LOG)
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# equivalence of a netlist against the RTL, run in the real folder with inputs one level below:
# $(call prove_equal,FOLDER,JOB)
define prove_equal
cd $(1) && $(EQ) --config $(2) > prove.log 2>&1 || { tail -n 30 prove.log; exit 1; }
endef

# reference for the equivalence check: $(call equivalence_reference,TOP,OUT,PORTS_TO_DROP,FILES)
define equivalence_reference
$(SYNTH) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) --findings $(2).findings -o $(2) $(4)
endef

# simulation of a bench run with plusargs: $(call simulate_bench,FILELIST,TOP,PLUSARGS,LOG)
define simulate_bench
$(SIM) sim -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# simulation of a file list on at most THREADS threads: $(call simulate_threads,FILELIST,TOP,LOG)
define simulate_threads
$(SIM) sim -f $(1) --top $(2) --threads $(THREADS) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# static timing outside the flow, in OpenSTA: $(STA) SCRIPT
STA := sta -no_init -no_splash -exit
