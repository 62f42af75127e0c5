# Keep the first 1,300 lines, which end inside a path before its data arrival line
1300q
