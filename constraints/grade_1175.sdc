# Speed grade 1.175 GHz: the functional clock period (ps). Read ahead of func.sdc or
# views.sdc; every other constraint is the same at both grades.
set ::clock_period_ps 851
