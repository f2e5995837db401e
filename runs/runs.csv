run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
part-place-1,pvpu_part,placement,0.0251,0.0,0.0071,0,,4421,SS ideal clock; 54.9% utilization; global route trial without overflow
top-place-1,pvpu_top,placement,0.0265,0.0,0.0055,51,,36068,SS ideal clock on the partitions' trial views; trial global route overflow 0 to 51 at the inner-corner channel mouths
