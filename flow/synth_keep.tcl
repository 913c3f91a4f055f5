# Renamer hierarchy

# Keep each copy of the renamer as its own module
setattr -mod -set keep_hierarchy 1 urn_renamer*
# Keep the retirement map's parity reset gates (one for each of its 64 entries in each copy), so that synthesis does not
# merge them into the parity's own feedback (rtl/urn_reset_gate.sv)
setattr -mod -set keep_hierarchy 1 urn_reset_set* urn_reset_clear*
select -list A:keep_hierarchy
select -assert-mod-count 130 A:keep_hierarchy

# Map register arrays to flops here, before synthesis merges their ports into wide words. Widened words would
# name the flops head_tag[word][bit] with a word four tags wide, and the rtl check pairs registers by name.
memory_collect
memory_map
