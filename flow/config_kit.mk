include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the kit's own views in place of the flow platform's copies, for a layout
# that is laid out anew
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export GDS_FILES = $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export TYP_LIB_FILES = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)
export SLOW_LIB_FILES = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(KIT_VIEWS)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_VIEWS)/sg13g2_sram/gds/$(SRAM).gds
