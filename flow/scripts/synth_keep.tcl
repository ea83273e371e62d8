# Register copies
# Column correction keeps a copy of the dither and shift for each half of the
# lanes, of the stage-4 shift for each lane and of the clip limit for each
# half, to cut their fanout and wire.
# opt_merge would fold equal flops back into one, so they are kept.
# Slang names the module after its instance (cce_column_correction$lacebark_cce.u_corr).
foreach register {s3_dither s3_shift s4_shift s4_clip_limit} {
  select -set copies cce_column_correction*/w:$register %ci1 cce_column_correction*/c:* %i
  select -assert-min 2 @copies
  setattr -set keep 1 @copies
}
