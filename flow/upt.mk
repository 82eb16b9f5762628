# Gyrolite-UPT block settings, read by the Makefile and passed to every stage

export DESIGN := upt
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := build/$(DESIGN)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# libraries
# The first flavour gives the flops, tie cells and clock buffers.
export VT_FLAVOURS := L R SL
export SS_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
export FF_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_2*.lib*)))
export TT_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*)))
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),\
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# constraints
export SDC_FUNC := flow/upt_func.sdc
export SDC_SHIFT := flow/upt_shift.sdc
export CLOCK_PERIOD_PS := 941

# synthesis
# DFFHQx4 and the other plain flops without a scan twin are barred, so that every
# register maps to DFFHQN and can be swapped for SDFH.
# The kit's small drive strengths (*xp*) are allowed where a larger size of the
# same cell exists, so that repair can size them up on a critical path. Cells
# made only in *xp* sizes (the complex AOI and OAI forms, NAND4, MAJI and more)
# stay barred: on release 1.0's RTL they left the lanes' slicer 200 ps short after
# placement, with nothing to size them to. ABC also took the hold buffers (HB*)
# as plain buffers, so those stay barred here.
export SYNTH_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* \
  DFFL* DFFASR* DHL* DLL* HB* \
  A2O1A1I* A2O1A1O1I* O2A1O1I* MAJI* HAxp* NAND4xp* NAND5xp* NOR4xp* NOR5xp* \
  AOI222xp* AOI31xp* AOI311xp* AOI32xp* AOI321xp* AOI322xp* AOI33xp* AOI331xp* AOI332xp* AOI333xp* \
  OAI211xp* OAI221xp* OAI222xp* OAI31xp* OAI311xp* OAI32xp* OAI321xp* OAI322xp* OAI33xp* OAI331xp* \
  OAI332xp* OAI333xp*
# The lanes' slicers are mapped with the x1 and larger sizes only (flow/synth.tcl).
export SYNTH_FULL_SIZE_MODULES := upt_slicer*
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export PASS_BUFFER := BUFx2_ASAP7_75t_L A Y

# floorplan
export PLACE_SITE := asap7sc7p5t
export CORE_UTILIZATION := 0.56
export CORE_ASPECT := 1.5
export CORE_MARGIN_UM := 2.16
# outline at RTL freeze (56% at 3:2 for the frozen netlist)
export CORE_WIDTH_UM := 281.610
export CORE_HEIGHT_UM := 187.920
export MACRO_EDGE_GAP_UM := 2
export PIN_CHANNEL_UM := 10
export MACRO_HALO_UM := 1
export SYMBOL_BUFFER_MACROS := *symbol_buffer*
export TAP_MACROS := *taps*
export LOOP_STATE_MACROS := *loop_state*
export MAP_MACROS := *map*
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE_UM := 25
export SCAN_FLOP := SDFHx1_ASAP7_75t_L
export SCAN_CHAINS := 8
# Once the tree is built, each chain begins and ends on flops clocked within
# this of the mean arrival at SS by the tree stage's estimate, so that the
# registers on scan_in and scan_out keep inside sign-off's port skew of 47 ps
# when routed.
export SCAN_END_OFFSET_PS := 15

# power grid
export PDN_PIN_LAYERS := M8 M9

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_ROUTING_LAYER := M4
export CLOCK_WIRE_LAYER := M5

# placement
export OPENROAD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFF* DHL* DLL*
# The kit's hold buffers fall under *xp*, but one of them does what a chain of
# three BUFx2 does, so hold repair may use them.
export OPENROAD_USE := HB*xp67_ASAP7*
# The density target is the cells' share of the free core plus this headroom for
# repair, hold buffers and the tree.
export PLACE_DENSITY_HEADROOM := 0.10
# Electrical repair splits nets of more loads than this (a limit of the flow
# only, not of the SDC). After routing, nets of 71 to 165 loads on M2 and M3
# broke the 320 ps slew limit with under 120 um of wire.
export MAX_FANOUT := 40
export SLICE_PIN_REGISTERS := *address_q* *enable_q* *read_data_q* *word_q* \
  *arbiter.history1_data*
# Every register of both lanes is sliced, and of the tap updater and the data
# pass's tap queue those between the tap memories' read data and their write data.
# That path runs through the lanes (the LMS update) and the tap arbiter. Each
# stage starts 3 um beyond the stage before in its column, room for the logic
# between them.
export SLICE_DATA_REGISTERS := lane_even.* lane_odd.*
export SLICE_PATH_REGISTERS := tap_updater.* sequencer.data_taps.*
export SLICE_PATH_MACROS := *taps*
export SLICE_PATH_THROUGH := tap_arbiter.* lane_even.* lane_odd.*
export SLICE_STAGE_GAP_UM := 3
export SLICE_BUS_PER_ROW := 4

# global placement
export GPLACE_TIMING_DRIVEN ?= 1

# timing repair
# Setup repair takes every failing endpoint after placement, the tree and global
# route, bounded by passes. The setup margin covers global route's estimate
# against sign-off's extraction, and the hold margin sits on top of the 8 ps
# hold uncertainty.
export REPAIR_SETUP ?= 1
export REPAIR_SETUP_PASSES := 10
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 4

# clock tree
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_BUFFERS := BUFx12f_ASAP7_75t_L
export CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER_UM := 30
# 60 ps at TT, less a margin, times SS's slower edges
export CLOCK_SLEW_SS_PS := 70
# The tree's buffers stand at most 40 um apart. Splitting long clock wires after
# the tree instead unbalanced it, and the register insertion spread over 168 ps.
export CLOCK_MAX_WIRE_UM := 40

# global and detailed routing
export GROUTE_ADJUSTMENT := 0.25
export GROUTE_REPAIR ?= 1
# Electrical repair at global route aims this far under the slew and
# capacitance limits, since the routed slew came out up to 21% over the limit
# on nets that the estimate had passed.
export GROUTE_SLEW_MARGIN_PCT := 20
# Rounds of repair at global route, each closed by an incremental route; a
# later round runs only while setup, slew or capacitance fails.
export GROUTE_REPAIR_ROUNDS := 3
export DROUTE_END_ITERATION := 64
# The router's memory grows with its threads: 47.7 GB at 12 threads, at the
# limit of a 48 GB machine. It runs at this count whatever THREADS is.
export DROUTE_THREADS := 8
# The router runs its workers in batches and keeps every worker of a batch until
# the batch ends. With the C library's allocator the memory freed after each
# batch stays with the process, so its size climbed batch by batch to a peak of
# 47.6 GB; with jemalloc it is returned, and the process holds about one batch
# at a time (26.6 GB after a fifth of iteration 0, 7.1 GB after the next batch
# ended). The router's session alone loads it (Debian's libjemalloc2); the stage
# stops if the library is missing.
export DROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# timing ECO on the routed database, ahead of finishing
# The routed timing agrees with sign-off's to a few tenths of a picosecond on
# the same database, so the margins are small.
export TIMING_ECO ?= 1
export ECO_SETUP_MARGIN_PS := 3
export ECO_HOLD_MARGIN_PS := 2
export ECO_PASSES := 5
# The slew limit of the kit's Liberty (default_max_transition), and how far
# under it the ECO takes a pin whose driver it swaps.
export LIB_MAX_SLEW_PS := 320
export ECO_SLEW_MARGIN_PCT := 2
# Hold buffers after the swaps (flow/eco_hold.tcl), one in front of each
# endpoint still under ECO_HOLD_MARGIN_PS whose setup slack is at least the
# floor: the buffer adds about 25 ps at SS.
export ECO_HOLD_BUFFER := HB4xp67_ASAP7_75t_R
export ECO_HOLD_SETUP_FLOOR_PS := 100
# A port register further than this from the mean clock arrival at SS gets its
# leaf buffer swapped (5% of the period, sign-off's bar, less 5 ps).
export ECO_PORT_SKEW_PS := 42
# An output port over the slew limit after the swaps gets its buffer sized to
# this, two sizes up from the port buffers' BUFx2.
export ECO_PORT_BUFFER := BUFx4_ASAP7_75t_R

# finishing
# The filler placer wants fillers of every threshold flavour in the rows.
export FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The fakeram SRAMs are abstracts without a layout.
export GDS_ALLOW_EMPTY := fakeram.*
