[tasks]
prove
false_property

[options]
prove: mode prove
prove: depth 4
false_property: mode bmc
false_property: depth 24
multiclock on

[engines]
smtbmc yices

[script]
prove: read -formal kd_staging_symbols.v kd_staging_pick.v kd_staging_read.v kd_staging_row.v kd_staging.v
false_property: read -formal -DFALSE_PROPERTY kd_staging_symbols.v kd_staging_pick.v kd_staging_read.v kd_staging_row.v kd_staging.v
prep -top kd_staging

[files]
kd_staging_symbols.v
kd_staging_pick.v
kd_staging_read.v
kd_staging_row.v
kd_staging.v
properties.vh
