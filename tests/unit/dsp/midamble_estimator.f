+incdir+../../../model
../../../model/dowitcher_model_pkg.sv
../../../rtl/midamble_estimator.sv
midamble_estimator_tb.sv
