# Columba-ZROP eight-lane layout settings

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# Until the RTL freeze the outline script fits the outline to 54% starting utilization of the netlist
undefine DIE_AREA
undefine CORE_AREA
unexport DIE_AREA
unexport CORE_AREA
