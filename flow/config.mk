# qrx_dsp flow settings, by stage

# speed grade
# 1000mhz is release 2.0's part. 1100mhz closes the same RTL, outline and pins at 0.909 ns, in
# build folders of its own. Its mapping target is 91 ps shorter, and SLVT is added to its
# flavours but withheld until the clock tree is built, so that only setup repair places it.
GRADE         ?= 1000mhz
ifeq ($(GRADE),1000mhz)
CLK_PERIOD_PS := 1000
SDC_DIR       := constraints
GRADE_SUFFIX  :=
VT_LIST       := RVT LVT
EARLY_DONT_USE :=
ABC_DELAY_PS  := 650
SIGNOFF_NAME  := qrx_dsp
VIEWS_COMMITTED := views
else ifeq ($(GRADE),1100mhz)
CLK_PERIOD_PS := 909
SDC_DIR       := constraints/1100mhz
GRADE_SUFFIX  := _1100mhz
VT_LIST       := RVT LVT SLVT
EARLY_DONT_USE := *_ASAP7_75t_SL
ABC_DELAY_PS  := 560
SIGNOFF_NAME  := qrx_dsp_1100mhz
VIEWS_COMMITTED := views/1100mhz
else
$(error GRADE is 1000mhz or 1100mhz, not $(GRADE))
endif

# design
DESIGN        := qrx_dsp
DESIGN_JSON   := design.json
SDC_FUNC      := $(SDC_DIR)/func.sdc
SDC_SHIFT     := $(SDC_DIR)/shift.sdc

# every tool runs on a fixed thread count so that placement repeats
NUM_CORES     ?= 8

# kit
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef
TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
# The first flavour gives the flops, tie cells and taps.
VT_TAGS       := $(patsubst %VT,%,$(VT_LIST))
PRIMARY_TAG   := $(firstword $(VT_TAGS))
SC_LEFS       := $(foreach t,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(t)_1x_220121a.lef)
corner_libs    = $(foreach v,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(v)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(v)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_$(1)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_$(1)_nldm_211120.lib.gz)
SS_LIBS       := $(call corner_libs,SS)
FF_LIBS       := $(call corner_libs,FF)
DFF_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
MACROS        := fakeram7_256x32 fakeram_256x64
MACRO_LEFS    := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
# The macros have one typical view, read at every corner.
MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# synthesis
# DFFHQx4 has no scan twin, and the SDFH and ICG cells are placed by the flow and the
# clock gate wrapper only. The xp and x1p cells are the kit's weak sizes.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# until the clock tree stage
PLACE_DONT_USE := $(DONT_USE) $(EARLY_DONT_USE)
# ABC_DELAY_PS, the grade's, covers the logic between flops only. At SS the cycle also pays
# clock-to-Q, setup, uncertainty and derates, about 350 ps.
ABC_DRIVER    := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF   := 3.898
TIE_HI        := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LO        := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
SYNTH_PARAMS  ?=

# floorplan
# The outline is fixed at RTL freeze (the frozen netlist at 54% starting utilization, 2:1).
DIE_SIZE      := 198.72 99.36
START_UTILIZATION_MAX := 58
# held after scan insertion and repair
UTILIZATION_CEILING := 70
CORE_MARGIN   := 2.16
SITE          := asap7sc7p5t
PIN_LAYER_H   := M4
PIN_LAYER_V   := M5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MACRO_CHANNEL := 14.0
MACRO_HALO    := 2.0
CHANNEL_DENSITY := 50
TAP_CELL      := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
TAP_DISTANCE  := 25

# spare cells
# A group is one of each cell below, with a TIELO and a TIEHI for its inputs. Groups sit on a
# grid of columns by rows over the core, and grid points on the SRAM row are dropped.
SPARE_PREFIX  := spare_
SPARE_CELLS   := $(foreach cell,XOR2x2 XOR2x2 XNOR2x2 MAJx2 AO21x1 OA21x2 AO22x1 AOI21x1 NAND2x1 NOR2x1 \
                   INVx1 INVx1 BUFx2 SDFHx1 SDFHx1,$(cell)_ASAP7_75t_$(PRIMARY_TAG))
SPARE_TIED_HIGH := NOR2x1_ASAP7_75t_$(PRIMARY_TAG)
SPARE_GRID    := 10 4
# kept from the core edges, where the port buffers go
SPARE_EDGE_CLEARANCE := 5.0

# placement
PLACE_DENSITY := 0.62
SLICE_ROW_PITCH := 6
SLICE_ROW_SPAN := 3
SLICE_BITS    := 25
SLICE_TABLE   ?= flow/slices.tsv
SLICE_RULES   ?= flow/slice_rules.tsv
DPL_MAX_DISPLACEMENT := 10 5

# scan
SCAN_CHAINS   := 8
SCAN_PCLK_CHAIN := 7

# checks
# Inputs that are asserted asynchronously and so have no input delay
ASYNC_INPUTS  := rst_n presetn
