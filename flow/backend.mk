# Back end: clock tree, routing, final views and the ECO stage

# The back end runs six threads on CPUs of its own, apart from the front
# end's eight.
BACKEND_CPUS ?= 8-13
BACKEND := taskset -c $(BACKEND_CPUS) openroad -no_init -no_splash -exit
KLAYOUT := taskset -c $(BACKEND_CPUS) klayout
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
stream_views := $(platform_dir)/sg13g2.lyt $(platform_dir)/sg13g2.map \
	$(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef $(platform_dir)/gds/sg13g2_stdcell.gds

backend = BLOCK=$* OUT=build/$* $(BACKEND) $(1) > build/$*/$(2).log 2>&1 \
	|| { tail -n 30 build/$*/$(2).log; exit 1; }; grep -h 'FLW-' build/$*/$(2).log

.PHONY: tile-cts tile-route tile-final tile-gds tile-eco tile-eco-gds

tile-cts: build/htf_tile/cts.odb
tile-route: build/htf_tile/routed.odb
tile-final: build/htf_tile/final.odb
tile-gds: build/htf_tile/final.gds
tile-eco: build/htf_tile/eco.odb
tile-eco-gds: build/htf_tile/eco.gds

# clock tree, routing and fill
build/%/cts.sum: build/%/placed.odb FORCE
	@$(call stamp,$< $(session) flow/lib/cts.tcl flow/$*/clock.tcl)

build/%/cts.odb: build/%/cts.sum
	@$(call backend,flow/lib/cts.tcl,cts)

build/%/routed.sum: build/%/cts.odb FORCE
	@$(call stamp,$< $(session) flow/lib/route.tcl)

build/%/routed.odb: build/%/routed.sum
	@$(call backend,flow/lib/route.tcl,route)

build/%/final.sum: build/%/routed.odb FORCE
	@$(call stamp,$< $(session) flow/lib/finish.tcl)

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: build/%/final.sum
	@$(call backend,flow/lib/finish.tcl,finish)

# ECO on the finished block, against the parasitics of a sign-off run on it
eco_parasitics_htf_tile := build/signoff/tile_backend/parasitics

build/%/eco.sum: build/%/final.odb FORCE
	@$(call stamp,$< $(wildcard $(eco_parasitics_$*)/*.spef) $(session) flow/$*/eco.tcl)

build/%/eco.odb build/%/eco.def build/%/eco.v: build/%/eco.sum
	@PARASITICS=$(eco_parasitics_$*) $(call backend,flow/$*/eco.tcl,eco)

# The stream reads a copy of the platform's layer setup with absolute LEF
# paths, because KLayout takes relative ones from the DEF's folder and
# quietly drops every via it can't find. The copy also stops KLayout from
# reading every other LEF in that folder, where the block's own abstract
# would clash with the DEF. The GDS must then hold the router's via cells on
# Via1 to Via3.
define stream
sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(platform_dir)/lef/sg13g2_tech.lef</lef-files><lef-files>$(platform_dir)/lef/sg13g2_stdcell.lef</lef-files>|' \
	-e 's|<map-file>.*</map-file>|<map-file>$(platform_dir)/sg13g2.map</map-file>|' \
	-e 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' \
	$(platform_dir)/sg13g2.lyt > build/$*/stream.lyt
$(KLAYOUT) -zz -rd design_name=$* -rd in_def=build/$*/$(1).def -rd in_files=$(platform_dir)/gds/sg13g2_stdcell.gds \
	-rd seal_file= -rd out_file=$@ -rd tech_file=build/$*/stream.lyt -rd layer_map=$(platform_dir)/sg13g2.map \
	-r $(FLOW_HOME)/util/def2stream.py > build/$*/stream.log 2>&1 || { tail -n 30 build/$*/stream.log; exit 1; }
strm2txt $@ build/$*/stream.txt
awk '/^begin_cell/ { cell = $$2 } /^box (19|29|49) 0 / && cell ~ /^\{VIA_Via[123]_/ { cuts[$$2]++ } \
	END { for (layer in cuts) found++; print "routing via cells: " cuts[19] + 0 " on Via1, " cuts[29] + 0 " on Via2, " cuts[49] + 0 " on Via3"; exit found < 3 }' \
	build/$*/stream.txt
rm build/$*/stream.txt
endef

build/%/final.gds.sum: build/%/final.def FORCE
	@$(call stamp,$< $(stream_views))

build/%/final.gds: build/%/final.gds.sum
	$(call stream,final)

build/%/eco.gds.sum: build/%/eco.def FORCE
	@$(call stamp,$< $(stream_views))

build/%/eco.gds: build/%/eco.gds.sum
	$(call stream,eco)
