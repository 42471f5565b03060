# deliberate test bug: the six seed axes leave in reverse order, with the seeder's schedule unchanged
s/assign axes\[20\*a +: 20\] = work_axis\[set_axis\[a\]\];/assign axes[20*a +: 20] = work_axis[set_axis[5 - a]];/
