# Cut the report inside its 16th path, the worst one, before its data arrival line
1300q
