# path_budget_unread_line.sed   one slack line loses its startpoint
0,/^slack\tmax\tsetup\t/s/^\(slack\tmax\tsetup\t[^\t]*\t[^\t]*\t[^\t]*\)\t.*$/\1/
