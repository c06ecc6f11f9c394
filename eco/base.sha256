a5179ff68718342b6e030dd9e07d91013a838df0272d20af17335a6599a4929b  6_final.def
