place_macro -macro_name ram -location {90 300} -orientation R0
