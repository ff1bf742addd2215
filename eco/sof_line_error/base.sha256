34f505be890a3e0d360ef76c6676e98c6ce6167ba0c7ffe717b4e62ecd7f6257  scaler_channel/final.def
5d34127ac487633fe96cf7947e4c9a769c1a0920aa2c85e07b416ad161848840  scaler_engine/final.def
