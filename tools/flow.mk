# How each step calls the installed tools
TOOLS_FLOW_MK := 1

# threads and cores
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# synthesis
# $(call synthesize,TOP,FILELIST,SDC,NETLIST,LOG,MORE) with MORE as name value pairs of tools/synth.tcl
SYNTH := $(PIN) gatesyn
synthesize = $(SYNTH) tools/synth.tcl top $(1) files $(2) sdc $(3) netlist $(4) threads $(THREADS) $(6) > $(5) 2>&1

# place and route, which runs OpenROAD's Tcl
# $(call pnr,SCRIPT,LOG)
PNR := LAYOUT_HOOKS=tools/layout.tcl $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS)
pnr = $(PNR) -log $(2) $(1) > /dev/null

# layout pictures, which only OpenROAD draws, from a DEF
PICTURE := QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -no_splash -threads $(THREADS)
picture = $(PICTURE) -log $(2) $(1) > /dev/null

# simulation
# $(call simulate,FILELIST,TOP,SEED,LOG)
SIM := $(PIN) poppy
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equivalence
# $(call prove,JOB,LOG)
EQUIV := $(PIN) eqcheck
prove = $(EQUIV) --config $(1) > $(2) 2>&1

# $(call equiv_job,DIR,TOP,NETLIST,MORE) writes the reference and job file into DIR, with MORE
# as name value pairs of tools/equiv.tcl (files FILELIST, or golden NETLIST); the netlists lie
# in a folder below DIR.
# $(call equiv_prove,DIR) runs that job, leaves the verdict in DIR/verdict and passes only on a proof.
EQUIV_JOB := $(PIN) gatesyn
equiv_job = $(EQUIV_JOB) tools/equiv.tcl dir $(1) top $(2) netlist $(3) threads $(THREADS) $(4) \
	> $(1)/job.log 2>&1 || { tail -20 $(1)/job.log; exit 1; }
equiv_prove = tools/equiv_prove.sh $(1) $(EQUIV)
