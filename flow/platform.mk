FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

FLOW_BUILD := $(BUILD)/flow
TECH_DIR := $(FLOW_BUILD)/tech
TECH_LEF := $(TECH_DIR)/asap7_tech_m7.lef

SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES := fakeram7_2048x39 fakeram_256x128 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# slow corner, lvt and slvt
SLOW_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
LIB_FILES := $(SLOW_LIBS) $(MACRO_LIBS)

# fast corner for hold; the macros have one view, which serves both corners
FAST_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIB_FILES := $(FAST_LIBS) $(MACRO_LIBS)

# typical corner, where the clock slew limit is judged
TYPICAL_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TYPICAL_LIB_FILES := $(TYPICAL_LIBS) $(MACRO_LIBS)

# layout views of the cells; the macros have none
SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

NETLIST ?= $(BUILD)/synth/$(TOP).v
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
FLOW_THREADS ?= 4
# a grade's own settings and floorplan additions, none for the releases
GRADE_SETTINGS ?=
GRADE_FLOORPLAN ?=
GRADE_FLOORPLAN_DATA ?=

export FLOW_HOME PLATFORM_DIR FLOW_BUILD TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES NETLIST SDC_FILE SHIFT_SDC_FILE TOP
export GRADE_SETTINGS GRADE_FLOORPLAN GRADE_SPARES GRADE_SPARE_PLAN
