# trc_top synthesis settings

# design
export PLATFORM = asap7
export DESIGN_NAME = trc_top
export DESIGN_NICKNAME = trc_top
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources, with the package first. trc_channel.sv stays out, because the partition's Liberty
# stands for it and slang would keep its parameters on the black box.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/trc_pkg.sv \
  $(filter-out $(PROJECT_ROOT)/rtl/trc_pkg.sv $(PROJECT_ROOT)/rtl/trc_channel.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 941

# Liberty and LEF of the SRAMs and of the channel partition, which is a black box here
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(CHANNEL_LIB)

# Map at the slow corner with RVT first, so that the flops come out RVT. They draw less power than LVT
# ones, and their slower clock-to-output covers most scan-shift hops' hold. The placement repair takes LVT
# where a path needs it. SLVT is left out because the top's paths are short and the specification caps
# SLVT at 35% of cells.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =

# Map for area. Placement repair speeds the few paths that need it, and mapping for delay had given
# 24,021 cells against an estimate of 14,000.
export ABC_AREA = 1

# Flatten, with the instance names that the kept modules gave, so that logic is shared across the units'
# boundaries. A separator other than / would rename every register and clock gate that the constraints
# and scripts name.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
