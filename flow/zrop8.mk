# Columba-ZROP eight-lane layout settings

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The outline was fixed at the eight-lane RTL freeze from 54% starting utilization, and the outline
# script only reports the fitted figures of the netlist against it
export DIE_AREA = 0 0 240.678 151.200
export CORE_AREA = 1.080 1.080 239.598 150.120

# Power grid
# In this outline the mesh's M5 straps leave one VDD and VSS pair across the tag SRAM, and the
# first full pass read 22.4 mV of drop (3.2%) at it. Straps of its own every 2.7 um spread its current.
export TAG_SRAM_STRAP_PITCH = 2.7

# Routed hold repair
# Hold cells must not take a net's setup slack under 30 ps. Without the margin, an HB1xp67 delay cell
# on a tag SRAM address pin took the worst path from +53 ps at global route to +18 ps at sign-off.
export ROUTED_HOLD_SETUP_MARGIN = 30
