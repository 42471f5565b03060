# planted fault: when the sixth merge joins live clusters 0 and 1, the one-axis set keeps the merged cluster's axis
# even where the third cluster has the larger P
s/assign low_pt = (third < first) ? cluster_pt\[third\] : merged_pt;/assign low_pt = ((k == 0) != (third < first)) ? cluster_pt[third] : merged_pt;/
