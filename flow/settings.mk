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
# before the swap, no latches and only the ICG that the RTL names
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Floorplan: partition outlines in um (width height), from the first synthesis at 52% final utilization
FLOORPLAN_ofe_lane := 151.2 100.44
FLOORPLAN_ofe_hist := 215.46 95.31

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
