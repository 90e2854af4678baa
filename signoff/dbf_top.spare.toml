# the partitions with spare cells: their routed layouts, abstracts and timing
# views, and their own sign-off runs
[[macro]]
name = "dbf_tile"
lef = "build/flow/abstract_spare/dbf_tile.lef"
gds = "build/flow/dbf_tile_spare/6_final.gds"
report = "build/signoff/dbf_tile_spare/report.json"
lib = { SS = "build/flow/abstract_spare/dbf_tile_SS.lib", TT = "build/flow/abstract_spare/dbf_tile_TT.lib", FF = "build/flow/abstract_spare/dbf_tile_FF.lib" }

[[macro]]
name = "dbf_wsum"
lef = "build/flow/abstract_spare/dbf_wsum.lef"
gds = "build/flow/dbf_wsum_spare/6_final.gds"
report = "build/signoff/dbf_wsum_spare/report.json"
lib = { SS = "build/flow/abstract_spare/dbf_wsum_SS.lib", TT = "build/flow/abstract_spare/dbf_wsum_TT.lib", FF = "build/flow/abstract_spare/dbf_wsum_FF.lib" }
