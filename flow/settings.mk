# Flow settings by stage

# Kit
KIT := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEF := $(KIT)/lef/fakeram_256x128.lef
export KIT_RC := $(KIT)/setRC.tcl
export KIT_TRACKS := $(KIT)/openRoad/make_tracks.tcl
SRAM_LIB := $(KIT)/lib/NLDM/fakeram_256x128.lib

# Cell libraries of one corner (SS, TT or FF), RVT first so that it sets the units
cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Synthesis and repair: no x1p/xp cells (pin access), no DFFHQx4 (it has no scan twin), no scan flops
# before the swap, no latches and no clock gate but the ICG of clk_gate, which no module instantiates
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Floorplan: partition outlines in um (width height) at 52% utilization, from the final cell area of
# a routed run (lane 4,082 um2 after the port rebudget, histogram 4,456 um2). The lane height sets a
# 6:1 die, and the histogram width is set by its SRAM pairs and 30 um logic columns.
FLOORPLAN_ofe_lane := 126.9 106.11
FLOORPLAN_ofe_hist := 215.46 92.07

# Floorplan of the top in um: north strip, south strip, west band, channel between partitions and east
# margin. The die follows from these and the partition outlines.
TOP_STRIPS := 12.15 8.1 10.8 5.4 2.16

# Floorplan: ports on the south edge (all others are on the north edge)
SOUTH_PINS_ofe_hist := out_*

# Floorplan: keep-out beside the SRAMs in um (x y), wide enough to cut the pin-escape gaps out of the
# rows, and beside the partitions at the top
export MACRO_HALO := 2.5 2.0
export PARTITION_HALO := 0.54 0.54

# Placement: target density of global placement
PLACE_DENSITY_ofe_lane := 0.60
PLACE_DENSITY_ofe_hist := 0.60
PLACE_DENSITY_cartmel_ofe := 0.55

# Layers
ROUTING_LAYERS_ofe_lane := M2-M6
ROUTING_LAYERS_ofe_hist := M2-M6
ROUTING_LAYERS_cartmel_ofe := M2-M7

# Clock tree: root cell and skew limit in ps, and tree cells, by level; LVT buffers, routed on M5 and up.
# The top's trunk spans the strip, 390 um each way from the clock pin, and takes only strong buffers
# and the two thick layers, M7 being the only one over the partitions.
CLOCK_TREE_ofe_lane := BUFx16f_ASAP7_75t_L 30
CLOCK_TREE_ofe_hist := BUFx16f_ASAP7_75t_L 30
CLOCK_TREE_cartmel_ofe := BUFx24_ASAP7_75t_L 30
CLOCK_BUFFERS_ofe_lane := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_BUFFERS_ofe_hist := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_BUFFERS_cartmel_ofe := BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CLOCK_LAYERS_ofe_lane := M5-M6
CLOCK_LAYERS_ofe_hist := M5-M6
CLOCK_LAYERS_cartmel_ofe := M6-M7

# Timing repair: hold slack kept in hand in ps, for the flat timing that reads a partition's hold a few
# ps worse than the partition alone
export HOLD_MARGIN := 10

# Routing: share of each layer's capacity kept back in global routing, less on M5 and M6
export ROUTING_ADJUSTMENT := 0.25
export ROUTING_ADJUSTMENT_UPPER := 0.10

# Fill, in each threshold flavour since the rows are cut by implant, and extraction
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KIT_RCX := $(KIT)/rcx_patterns.rules

# GDS and pictures
export KIT_LYT := $(KIT)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE := klayout -zz -r
PICTURE := klayout -zz -r
PICTURE_WIDTH := 1200

# Power grid: M5 straps (width, spacing, pitch and offset in um). Pin placement keeps clear of them.
export PARTITION_M5_STRAPS := 0.12 0.072 5.4 0.3
export TOP_M5_STRAPS := 0.12 0.072 2.7 0.3
