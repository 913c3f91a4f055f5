# Renamer hierarchy

# Keep each copy of the renamer as its own module
setattr -mod -set keep_hierarchy 1 urn_renamer*
select -list A:keep_hierarchy
