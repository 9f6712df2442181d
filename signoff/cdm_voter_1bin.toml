include = "signoff/cdm_voter.limits.toml"
design = "designs/cdm_voter_1bin.json"

# one bin per partition, built for the benches alone, which run here with the base product's limits

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
