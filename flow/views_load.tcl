# Routed layout at one corner

set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
set kit $::env(FLOW_HOME)/platforms/asap7

read_db $::env(VIEWS_LAYOUT)/6_final.odb

# Read this corner's cells in every threshold flavour, and the SRAMs' typical views
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the extracted wires ahead of the constraints, so that the port budgets find the
# registers' mean clock arrival on the routed tree
read_spef $::env(VIEWS_LAYOUT)/6_final.spef
set ::clock_tree_built 1
