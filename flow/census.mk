# Census of the cells that each stage adds, for the top Makefile to include after the tile, back-end and cluster files
#
# The databases are read where the flow left them and are never rebuilt from here. The folders can name saved copies
# of a run in the same layout, for example make cell-census CENSUS_TILE_BACK=build/saved/tile_backend.
CENSUS_OUT ?= $(FLOW_ROOT)/build/census
CENSUS_TILE_FRONT ?= $(TILE_BUILD)
CENSUS_TILE_BACK ?= $(BACKEND_BUILD)
CENSUS_CLUSTER ?= $(CLUSTER_BUILD)

CENSUS_TILE_STAGES := --stage floorplan $(CENSUS_TILE_FRONT)/2_4_scan.odb \
                      --stage global_place $(CENSUS_TILE_FRONT)/3_1_global_place.odb \
                      --stage repair $(CENSUS_TILE_FRONT)/3_2_repair.odb \
                      --stage placed $(CENSUS_TILE_BACK)/3_3_detail_place.odb \
                      --stage cts $(CENSUS_TILE_BACK)/4_1_cts.odb \
                      --stage global_route $(CENSUS_TILE_BACK)/5_1_global_route.odb \
                      --stage route $(CENSUS_TILE_BACK)/5_2_route.odb \
                      --stage eco $(CENSUS_TILE_BACK)/5_3_eco.odb \
                      --stage final $(CENSUS_TILE_BACK)/final/6_final.odb

CENSUS_CLUSTER_STAGES := --stage floorplan $(CENSUS_CLUSTER)/2_4_scan.odb \
                         --stage global_place $(CENSUS_CLUSTER)/3_1_global_place.odb \
                         --stage repair $(CENSUS_CLUSTER)/3_2_repair.odb \
                         --stage placed $(CENSUS_CLUSTER)/3_3_detail_place.odb \
                         --stage scan_chains $(CENSUS_CLUSTER)/3_4_scan_chains.odb \
                         --stage cts $(CENSUS_CLUSTER)/4_1_cts.odb \
                         --stage global_route $(CENSUS_CLUSTER)/5_1_global_route.odb \
                         --stage route $(CENSUS_CLUSTER)/5_2_route.odb \
                         --stage eco $(CENSUS_CLUSTER)/5_3_eco.odb \
                         --stage final $(CENSUS_CLUSTER)/final/6_final.odb

.PHONY: cell-census cell-census-tile cell-census-cluster
cell-census: cell-census-tile cell-census-cluster

# The front stages count only if the back end routed the same placement.
cell-census-tile:
	cmp -s $(CENSUS_TILE_FRONT)/3_3_detail_place.odb $(CENSUS_TILE_BACK)/3_3_detail_place.odb || \
	    { echo "cell-census: the placement in $(CENSUS_TILE_FRONT) is not the one the back end routed"; exit 1; }
	python3 $(FLOW_ROOT)/scripts/cell_census.py --level tile --placed placed \
	    $(CENSUS_TILE_STAGES) \
	    --logs $(CENSUS_TILE_FRONT)/logs $(CENSUS_TILE_BACK)/logs --out $(CENSUS_OUT)/noc_tile

cell-census-cluster:
	python3 $(FLOW_ROOT)/scripts/cell_census.py --level cluster --placed placed \
	    $(CENSUS_CLUSTER_STAGES) \
	    --logs $(CENSUS_CLUSTER)/logs --out $(CENSUS_OUT)/noc_cluster
