SIM_TOOL ?= poppy
SIM_THREADS ?= 4

# A four-state run of a gate-level bench with the kit's cell models: $(1) the bench's top module, $(2)
# its include folder, $(3) the files. Specify blocks are left out, so the cells switch without delay,
# and the run ends with exit code 1 on $error.
GATE_SIM = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top $(1) +incdir+$(2) $(3)
