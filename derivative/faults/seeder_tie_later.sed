# planted fault: equal keys in the minimum tree go to the later pair, with the schedule unchanged
s/if (a\[KEY+5\] && (!b\[KEY+5\] || a\[KEY+4:5\] <= b\[KEY+4:5\]))/if (a[KEY+5] \&\& (!b[KEY+5] || a[KEY+4:5] < b[KEY+4:5]))/
