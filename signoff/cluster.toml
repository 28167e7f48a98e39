# ---------------------------------------------------------------
# cluster.toml : sign-off of the npe_cluster top level
# ---------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "design.json"

[files]
synth = "build/cluster/synth.v"
def   = "build/cluster/final.def"
gds   = "build/cluster/final.gds"

# ===============================================================
# Structure
# ===============================================================

# The slave starts a transfer at psel and answers with a registered pready, which the master samples
# only in the access phase. Starting at psel also serves a transfer whose setup phase falls in the
# synchronizer delay at the end of an APB reset, so penable carries nothing the slave needs.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "APB3 transfers start at psel; pready is registered and sampled only in the access phase"
