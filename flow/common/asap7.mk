# ASAP7 views, read where the kit is installed
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours: low and regular, no SLVT
VT_TAGS := L R
LIB_VT = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
         $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
         $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
         $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
         $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
SLOW_LIB_FILES := $(call LIB_VT,L,SS) $(call LIB_VT,R,SS)
FAST_LIB_FILES := $(call LIB_VT,L,FF) $(call LIB_VT,R,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# memories, typical view only
MACROS := fakeregfile_64x64 fakeram_256x64 fakeram7_64x256
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# cells kept out of synthesis
# small drives crowd the pins, the x4 flip-flops have no scan twin, scan cells and lockup latches come later,
# and one clock gate size keeps the gating uniform
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# layout cells
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
# fill in each threshold flavour, since a gap between two cells of one flavour takes a filler of it
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL SITE TAP_CELL FILL_CELLS
