# Speed grade 1.25 GHz: the functional clock period (ps). Read ahead of func.sdc or
# views.sdc; every other constraint is the same at both grades. The layout flow closes at
# this grade (flow.sdc).
set ::clock_period_ps 800
