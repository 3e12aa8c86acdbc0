# SYNTHESIS
# $(call synthesize,RECORD,WORDS): the synthesis script with NAME=value words; RECORD gets the run's record.
synthesize = gatesyn --run-record $(1) tools/synth.tcl $(2)

# The RTL files that a synthesis run read, from its record
synthesis_sources = python3 -c 'import json, sys; print(" ".join(sorted(i["path"] for i in json.load(open(sys.argv[1]))["inputs"] if i["role"] == "rtl")))' $(1)

# PLACE AND ROUTE
# Four threads, pinned so that runs repeat.
PNR_THREADS = 4
PNR_CMD     = laypnr -exit -no_splash -no_init -threads $(PNR_THREADS)

# SIMULATION
SIM_CMD = poppy sim

# $(call bench_simulation,TOP): the testbench's runs in four states with assertions on, two threads at most.
# Sources and plusargs follow the call.
bench_simulation = $(SIM_CMD) --timescale 1ns/1ps --threads 2 --build-threads 2 --top $(1)

# EQUIVALENCE
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence_reference,TOP,OUTPUT,LIBERTY,LIBRARY_FOLDERS,SOURCES,DEFINES): the RTL as the checker's
# reference, without the scan outputs that only the layout drives.
equivalence_reference = gatesyn ref --top $(1) --remove-port scan_out $(addprefix --lib ,$(3)) \
    $(addprefix -y ,$(4)) $(addprefix -D ,$(6)) +libext+.sv --findings $(2).findings -o $(2) $(5)

# $(call equivalence_job,TEMPLATE,JOB,LIBERTY): a job file from its template
equivalence_job = sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(3))))|" $(1) > $(2)

# Run in the job's own folder, which must be a real one with the inputs one level below.
EQUIV_CMD      = eqcheck --config
EQUIV_JOB_DIR  = tools/eqcheck

# SIMULATION IN THE PROJECT'S OWN CHECKS
# $(call check_simulation,TOP,FILES,PLUSARGS): two threads at most. Netlists start from X on the kit's cell
# models, with the cells' timing blocks left out.
check_simulation = $(SIM_CMD) --threads 2 --build-threads 2 -nospecify --top $(1) $(2) $(3)

# $(call check_simulation_zero_start,TOP,FILES,PLUSARGS): the same with every register starting at 0, as in the
# two-state bench
check_simulation_zero_start = $(SIM_CMD) --threads 2 --build-threads 2 -nospecify --x-initial 0 --top $(1) $(2) $(3)
